route-05: the outline derived from the routed area
==================================================

route-04 put 0.763 mm2 of standard cells into 1.385 mm2 of free core, 55.1% against the
54% target. The outline was derived again from that area (see the specification's
outline section), which widens the core from 1,600 to 1,620 um at the same height. The
floorplan, pad ring, macros and grid are placed by query from the core and die, so only
the width in flow/die.tcl changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-04 (1,600 um)
     - route-05 (1,620 um)
   * - Free core
     - 1.385 mm2
     - 1.416 mm2
   * - Utilization of the free core after routing
     - 55.1%
     - 53.7%
   * - Bank field and lower arm
     - 57.1%
     - 56.0%
   * - Setup, slow, function
     - +0.586 ns
     - +0.479 ns
   * - Hold, slow and fast, function
     - +0.216 and +0.095 ns
     - +0.251 and +0.103 ns
   * - Hold, slow and fast, shift, after the ECO
     - +0.254 and +0.099 ns
     - +0.252 and +0.103 ns

The floorplan check and the placed-design check pass on route-05. These timing figures
are the flow's own, from its extraction at nominal RC. A complete sign-off run of
route-05 is still to be made, and its GDS has the fill of route-04, with the same DRC and
LVS faults.
