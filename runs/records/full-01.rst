full-01: first complete sign-off run
====================================

The sign-off command ran on route-04 in full: every mode (func, bist, shift) at the slow,
typical and fast corners with extracted parasitics, the bench on the RTL and on both
netlists, mutants, equivalence, crossings, the layout checks, power and drop, DRC and LVS.
It took about 25 minutes, most of it in DRC. It passed lock, design, size, bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, ir, corners, parasitics, slack, clocks, sdc, constrained, exceptions and
goals. Five items stayed open::

    OPEN  electrical   25 of 28 items passed
          capacitance/func/slow_1p08V_125C: worst u_core.u_sums_ram.u_macro/A_DOUT[1] 65.52 fF (at most 64)
    OPEN  routing      5 of 6 items passed
          top_layer: 52 nets above Metal5: clk on TopMetal2 at 1202.000 2395.000 um, rst_n on TopMetal2 ...
    OPEN  lvs          23 of 25 items passed
          shorts: 3414 shorts: VDD ... with VSS ... the inside of FILLER_0_1554 ...
          devices: 13695 devices or device layers are drawn outside the netlist's cells
    OPEN  drc          3 of 13 items passed
          rule/AFil.c: 81584 of 'Min. Activ:filler space to Cont, GatPoly is 1.1 um'
    OPEN  record       runs/signoff.csv has no row for hakodate_clu

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow, func and bist
     - +0.497 ns
   * - Setup, slow, shift
     - +3.059 ns
   * - Hold, worst over modes and corners
     - +0.081 ns (shift, fast)
   * - clk latency, skew, slew at typical
     - 1.99 ns (slow), 0.655 ns, 67 ps
   * - Power at the workload
     - 49.7 mW (pads 16.9 mW, macros 4.8 mW, clock 7.7 mW)
   * - Static drop
     - 0.479% (5.75 mV)
   * - Synthesized, placed cells
     - 33,487 and 42,198
   * - Router violations
     - 0
   * - Mutants, control mutants, lines and branches
     - 96.7%, 80%, 100% and 100%

The macro output load comes from a long wire that the repairs before routing saw only as
an estimate. The routed ECO now runs a design repair with a 10% margin in its functional
round, which buffered that one net on the routed database.

The routing item counts the 52 signal ports, and on a padded die those are the bond pads,
whose metal is TopMetal2. No routed signal wire lies above Metal5. This is a fault of the
check and stands open as such, with the project's layer check in its place.

The DRC and LVS items come from the project's own fill. Its Activ squares and GatPoly bars
overlap, which breaks the fill spacing rules and, where they cross, draws transistors that
LVS extracts as devices outside any cell and as shorts between the rails.

Not run in this record: the project's own EM, trunk, skew and scan checks were run
separately (see the README's table).
