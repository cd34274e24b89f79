full-02: complete sign-off of the final outline
===============================================

``make signoff`` ran in a separate checkout of commit 44a5564 (core 1,620 x 1,780 um,
the reworked fill): the flow was brought up to date, the GDS streamed again with the new
fill, and the sign-off command and the project's own scripts ran. It passed 25 checks,
among them every timing check in the three modes at the three corners, gatesim, equiv,
rtl, crossings, power, ir, antenna and lvs. Open::

    OPEN  routing      5 of 6 items passed
          top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um ...
    OPEN  drc          3 of 9 items passed
          rule/AFil.g2: 2, rule/M1Fil.h: 1, rule/M2Fil.h: 6, rule/M3Fil.h: 4, rule/M4Fil.h: 4, rule/M5Fil.h: 6
          not counted: 924 markers inside black boxes, where a bond pad meets its I/O cell
    OPEN  record       runs/signoff.csv has no row for hakodate_clu

The lvs and electrical checks reported FAIL only because their pending rows had nothing
left under them; both rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-01 (1,600 um)
     - full-02 (1,620 um)
   * - Setup, slow, func and bist
     - +0.497 ns
     - +0.302 ns
   * - Setup, fast, func
     - +1.209 ns
     - +1.151 ns
   * - Setup, slow, shift
     - +3.059 ns
     - +3.703 ns
   * - Hold, slow and fast, worst mode
     - +0.287 and +0.081 ns
     - +0.252 and +0.070 ns
   * - clk latency and skew
     - 1.99 and 0.655 ns
     - 1.88 and 0.743 ns
   * - Power, static drop
     - 49.7 mW, 0.479%
     - 49.3 mW, 0.484%
   * - Placed cells, cell area
     - 42,198, 0.762 mm2
     - 42,079, 0.760 mm2
   * - DRC markers counted, LVS
     - 128,730, 3,414 shorts
     - 23, clean
   * - Router violations
     - 0
     - 0

The 23 markers are local density windows of 800 um. Those that overlap the notch fall to
15 to 21%, because the notch is kept free of every fill for the analog block, and a few
Metal2 to Metal5 windows over the bank field lie below 25% because the routing leaves the
kit's metal fill too little room. Filling the notch would clear the first kind and break
the keep-out. Outside the sign-off count, the kit's deck also reports M2.b (2,068) and
NW.b (8) where the backs of the abutted 512x32 macros meet, since the macros' own tap rows
end 0.03 um inside their edges, and metal1_pin_Offgrid (2,048) inside the kit's 64x64
macro cell RM_IHPSG13_1P_BLDRV as shipped.
