route-04: GDS with pad ring, seal ring and fill
===============================================

The RTL with the three-entry close queue (33,517 synthesized cells) was taken through the
whole flow to a GDS with the pad ring, the seal ring and fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow, function
     - +0.586 ns, TNS 0
   * - Setup, fast, function
     - +1.22 ns
   * - Hold, slow and fast, function
     - +0.216 ns and +0.095 ns
   * - Hold, slow and fast, shift, after the ECO
     - +0.254 ns and +0.099 ns
   * - Router violations, global route overflow
     - 0 and 0
   * - Placed cells, standard-cell area
     - 42,186, 0.763 mm2 (55.1% of the free core)
   * - clk trunk
     - 3 nets on the double-width rule
   * - Power at the workload, static drop
     - 49.7 mW, 0.479% (5.75 mV)
   * - Worst grid segment against half the LEF limit at 1.25 times the current
     - 40.5% (a Metal1 rail), TopMetal2 straps 9.9%, TopVia2 14.6%

The straps were first 6 um wide and gave 0.31% of drop at 48.5 mW. Both the drop and the
current density left a wide margin, so the straps were narrowed to 3 um, which gives
0.479% and keeps every segment under half its limit.

The kit's DRC found 809,573 markers, nearly all from the project's own fill: AFil.c
(757,556) and GFil.d (34,967), where the Activ fill squares and the GatPoly fill bars
overlap. AFil.d and GFil.e (about 7,900) are fill too close to NWell in the pads. M2.b
(2,068) and an off-grid Metal1 pin rule (2,048) were not yet traced. Pad.fR (521) is the
kit's bond pad against its I/O cell, which sign-off notes and does not count. The
densities pass after fill (Activ 37.2%, GatPoly 16.7%, every metal 38% or more).

The utilization of the free core is 55.1%, above the 54% target. The outline derived from
this area (core 1,620 x 1,780 um) is in the specification and is not built yet.
