full-07: release 1.0.2, make signoff and the release run from a clean checkout of 67c7be6
=========================================================================================

What changed from full-06
-------------------------

Release 1.0.1 was read as a block hand-off, and five things stood between it and a tapeout
database (review rows RV-14 to RV-17 of :doc:`../../doc/design_review`). The RTL is
unchanged (frozen at 81c1faf).

- **Kit DRC.** The 4 M2.c1 markers that the summary placed in the seal ring lie inside the
  kit's 2P SRAM cell. The summary now carries deep-mode markers up through their cells, and
  the seal step is unchanged (see Kit DRC below).
- **Scan chains** are stitched again after the clock tree, by leaf group and placement.
- **Clock tree.** The tree's cells are named with inverters, and each SRAM is hung on the tree
  by trial, so that its lead lands where it is aimed (:doc:`route-07`).
- **Router messages.** The spi_cs_n bond-pad net's couplings, the nets of the sharper-edges
  repair and the output pads' edges at 10 pF are named and documented.

The first clean run, of 384a8a3, failed the sign-off's clock slew limit::

    FAIL  clocks       24 of 27 items passed, 648 s
          fail slew/func/typ_1p20V_25C: 165.98 ps (at most 150), spare_g04_sdfrbpq_0/CLK; 4 of 6945 pins over

In that commit the spare flops came off the clk net before the tree and were hung on the
nearest leaf net afterwards, and the far ones got slow edges. 67c7be6 puts them back on the
net ahead of the tree, as in full-06. That run was stopped before its drc and lvs checks.

The build
---------

``make signoff`` ran in a fresh clone of commit 67c7be6 with an empty ``build/`` and an empty
HOME, in 109 minutes with other runs on the machine (the own fill step alone took 37
minutes, the sign-off's drc 60). The clone stood outside the work area, so the sign-off found no lock to compare
(``N/A lock``); the release run below, from a checkout beside the lock, compared it. The
build ran from synthesis to the GDS and the hand-off views, then the sign-off command with
``--record``, which wrote runs/signoff.csv, then the project's own scripts::

    PASS  design, size, structure, antenna, placement, equiv, crossings, bench, grid,
          parasitics, electrical, gatesim, macros, corners, slack, exceptions, constrained,
          clocks, sdc, coverage, power, rtl, mutants, ir, lvs, drc, goals
    OPEN  routing      5 of 6 items passed, 488 s
          fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um ...
    PASS  lvs          24 of 24 items passed, 1738 s
    PASS  drc          3 of 3 items passed, 3603 s
    figures: ... synth_cells=33487 ... cell_area_um2=7.6341e+05 ... power_mw=75.026
    period_ns=8.695 setup_slack_ns=0.6474 hold_slack_ns=0.091652 ...
    SIGNOFF OPEN hakodate_clu (not signed off): 27 passed; open: routing; not applicable:
    lock, frozen, rebuilt, levels, faults, record

Setup at slow: func and bist +0.647 ns (tx outputs +0.926 ns), shift +4.083 ns; at fast
+1.170 ns (tx outputs). Hold: +0.248 ns at slow and +0.092 ns at fast in every mode (shift
+0.092 ns at fast). Clock slew at typical is 77.8 ps at most. The mutation check drew the
same survivors as before (29 of 30 and 17 of 20 caught), and coverage is 100% of lines and
branches. The project's own scripts::

    PASS 406941 wire segments and 27872 via arrays within 0.5 of DCCURRENTDENSITY at 1.25 times the current
    PASS both nets within 1.6 % of 1.2 V at 75.03 mW
    PASS clk trunk at 2 times minimum width or more on every segment
    u_sorter_ram_0             max     134     1.877     0.202     0.522     0.500 FAIL
    u_sorter_ram_3             max     134     1.869     0.171     0.513     0.500 FAIL
    FAIL 2 groups beyond their skew limit at the slow corner
    PASS port and SRAM clock skew at the fast corner        (run by hand after the slow corner failed)
    PASS signal wires: Metal1 to Metal5 only
    PASS 4 chains, 6880 scan flops
    PASS scan shift through 4 chains
    PASS xprop: no unknown control output in 600 cycles after reset       (RTL and final netlist)
    BIST_RESULT 0xff00                                                    (all eight macros pass)
    BIST FINAL PASS
    violation 54775.541 ns u_core.u_csr_block.spi_read_data[9]$_SDFFE_PP0P_ (sg13g2_sdfrbpq_1)
      $setup D rise or SCD fall to CLK rise ... short by 35 ps: NOT ALLOWED
    violation 61975.051 ns (the same pin) ... short by 85 ps: NOT ALLOWED
    timing checks: 4 violation(s), 2 allowed, 2 not allowed
    free core                       1.416    43030        53.9%
    free core at placement          1.416    39436        51.6%
    clear trees from input pads: 14 nets, 0 without the rule
    FAIL (make clear-noise-log) the router's coupling warning on the spi_cs_n bond-pad net, 0.71
    FAIL Metal5     16 segments of ruled nets, gap 0.110 um < 0.420 um between net13563 and VSS
      near (1427.90, 2116.70)

Four of the project's scripts fail, and each is listed in signoff/pending with its reason:

- ``make clear-noise-log``, as in full-06 (see Router messages).
- ``make check-port-skew``: the clock pins of sorter_ram_0 and sorter_ram_3 stand 0.522 and
  0.513 ns ahead of their registers' mean at the slow corner, past the project's 0.5 ns bar
  for SRAM pins. The tree's hook aimed them at 0.4 ns and estimated 0.396 and 0.390 ns on
  placed wires; after routing, with the sign-off's extraction, they came out about 0.12 ns
  further ahead. The flow's own extraction of the same layout, at nominal RC, reads 0.492
  and 0.482 ns; the sign-off's slow corner takes 1.12 times the nominal RC, which lengthens
  the registers' longer clock branches more than the SRAMs'. The sign-off's own clock check, which bounds the registers on port paths,
  passes. The fast corner passes with 0.240 ns at most.
- ``make bist-final``: BIST passes, but two setup violations at spi_read_data[9] cannot be
  given to one pin, because the cell model's check names D and SCD at the same limit. Since
  the second stitch, that flop's SCD comes from u_core.u_spi_target.read_shift[9], an
  spi_sck register that shifts while scan_en holds SCE low, so the violations are most
  likely on SCD; the simulation's waveform was not read to show it.
- ``make check-ndr-spacing``: one Metal5 gap of 0.110 um between the clear net net13563
  and a 0.62 um VSS patch (SHAPE DRCFILL) that the router added. The script extends every
  special wire's ends by half its width; without that the gap is 0.42 um, the rule's
  spacing, and neither the sign-off drc nor the kit deck's tables (below) have a marker
  there. Which reading is right was not settled.

The first two follow from this release's changes: the SRAM leads now land where they are
aimed, and the cap on the estimate leaves no room for the routed lead to grow, and the
second stitch joins flops of two clocks where the chain crosses from the SPI target into
the CSR block. Neither was fixed in this release, because a new layout would have needed a
new run of the kit deck's extra rules (about 165 minutes). A working build of the same flow
with the lead aimed at 0.3 ns (run route-12, ``SRAM_CLOCK_LEAD=0.3``, not released) landed
the leads at 0.22 to 0.29 ns on placed wires and 0.22 to 0.41 ns after routing with the
flow's extraction, inside the bar, but took 854 hold cells (471 on SRAM inputs) against 699
(329); a cap that follows the routed lead would keep more of the lead's saving.

Kit DRC
-------

``make kit-drc`` ran on the GDS of the working build of the same commit, whose final DEF is
the release build's and whose GDS has the same geometry (``scripts/gds_same.py``; the files
differ in time stamps only). The tables and the extra rule set were started apart (the
make targets kit-drc-tables and kit-drc-extra), the extra rules first. The deck's tables, in eight
parallel parts with recommended rules left out, took 2,939 s with the sign-off's drc
running beside them and found only the 2,048 metal1_pin_Offgrid markers inside the kit's
64x64 SRAM cell, which are allowed by name::

    allowed  metal1_pin_Offgrid       2048 in RM_IHPSG13_1P_64x64_c2_bm_bist       first at (1933.57, 1777.08) in RM_IHPSG13_1P_BLDRV
    1 reports, 1 rule and cell pairs with markers, 0 not allowed

The extra rule set, on its own on one core in the deck's deep mode, had not finished at the
last commit of this record: after 168 minutes (it shared the machine with the release run)
it had printed 80 rules, every one with 0 markers, and was in the rules after CntB.b. In
full-06 the same set took 164 minutes alone and its slowest rules were the latch-up rules,
which come later in the deck. ``make kit-drc`` therefore has no verdict on this GDS yet, and
stays open.

Afterwards ``make kit-drc`` ran again, to its end, on the same release GDS in a checkout of
67c7be6, with nothing else on its core (first given in the README at 8ef141c). The tables took 3,111 s and found only
the 2,048 allowed markers. The extra rule set, in deep mode on one core, took 17,969 s and
found 4 M2.c1 markers inside the kit's 2P SRAM cell (the first at (742.75, 1324.03) in
RM_IHPSG13_2P_ROWDEC7) and no other marker, so the summary fails on those four, as the
small cases below predicted. They are the kit's: the project's side has no geometry there.

The markers that release 1.0.1's record placed in the seal ring at (9.99, 5.14) were read
wrongly. A deep-mode run keeps each marker in the cell where it was found, in that cell's
coordinates, and the summary took those as die coordinates: (9.99, 5.14) is a point of the
kit's RM_IHPSG13_2P_ROWDEC7, the row decoder inside each 2P SRAM. The summary now carries
such a marker up through its cell's reference in the marker database
(``make kit-drc-summary-cell`` checks that on a one-marker database). The small cases, with
the kit's deck unchanged, on this GDS:

.. list-table::
   :header-rows: 1

   * - Case
     - Mode
     - M2.c1
     - Other markers
   * - The kit's seal ring alone at the die's size, from the seal step (``make seal-ring-drc``)
     - deep
     - 0
     - none in the four corner windows
   * - The four 340 um die corners, with the seal ring, the pad corner cells and the fill (``make seal-corner-drc``)
     - deep
     - 0
     - none in the windows (the cut makes markers in the 20 um halo, which are not counted)
   * - The GDS cut down to Metal2, Via1, the SRAM marker and EdgeSeal (``make kit-drc-m2-modes``)
     - deep
     - 3, in RM_IHPSG13_2P_ROWDEC7
     - those that the removed layers make
   * - The same
     - flat
     - 0
     - the same

The geometry at the markers is the kit's: a via pair drawn twice at one place, in the row
decoder and in a neighbouring decoder cell, with Metal2 end caps of 0.05 and 0.035 um that
the rule allows. Flat mode finds nothing there. No project geometry is involved, so the seal
step is unchanged, and ``make kit-drc`` stays open on the deep-mode markers inside the kit's
cell.

The release run
---------------

Then ``signoff run signoff/hakodate_clu.toml --release -j 8`` ran on these results from a
checkout of the same commit beside the lock (``--out build/signoff/release``, about half an hour with
other runs on the machine). It passed 29 checks, the lock and the record among them, and
failed one::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  routing      5 of 6 items passed, 693 s
          fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um ...
    PASS  lvs          24 of 24 items passed, 1760 s
    PASS  drc          3 of 3 items passed, 1829 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL hakodate_clu (not signed off): 29 passed; failed: routing; not applicable:
    frozen, rebuilt, levels, faults

A release admits no pending row, so the ``tool:`` row of the layer check counts as a failure
there; it was tried again here and reads the same 52 bond-pad ports. runs/signoff.csv is
the file that the build's ``--record`` wrote, committed unchanged, and the release run's
record check found every figure within its tolerance of it.

``make ci`` ran in a fresh clone of 67c7be6 with an empty HOME: 24 passed, 0 failed, in 17.5
minutes on four cores shared with other runs; and again in a fresh clone of a5b1b51, the
commit that first recorded this run: 24 passed, 0 failed, in 14 minutes on eight cores.

Hold cells
----------

By ``scripts/cell_growth.py`` on this build (the working build of the same commit has the
same final DEF)::

    class                           floorplan     placed        cts        grt      route   eco_func  eco_shift
    clock tree buffers                      0          0       2760          0          0          0          0
    hold cells                              8          0        357         73          0        269          0
    repair buffers, slew                    0       1553          0         26          0          3          0
    repair buffers, capacitance             0       1430          0         10          0          0          0
    repair buffers, fanout                  0       1424          0         65          0          0          0
    repair buffers, timing                703          0       1681          0          0          0          0
    antenna diodes                          0          0          0          5          1          0          0
    spare cells                             0        975          0          0          0          0          0
    hold cells in the last stage by the pin they delay: 699
      SRAM inputs 329, scan data (SCD) 199, functional data (D) 107, other 64

.. list-table::
   :header-rows: 1

   * - Hold cells by the pin they delay
     - full-05
     - full-06
     - full-07
   * - SRAM inputs
     - 290
     - 508
     - 329
   * - Scan data (SCD)
     - 118
     - 256
     - 199
   * - Functional data (D)
     - 74
     - 61
     - 107
   * - Other (clock-gate enables, reset pins, cells that feed several classes)
     - 68
     - 97
     - 64
   * - All
     - 550
     - 922
     - 699

The tree's latency at the slow corner is 1.480 to 2.327 ns by the tree builder's figure
(1.668 to 2.385 ns in full-06), with 1,882 inverters and 878 buffers, and every SRAM landed
0.379 to 0.410 ns ahead of its partner registers on estimated wires. Scan data keeps 20 hold
cells after global routing (59 in full-06). The functional ECO added 269 hold cells, 179 of
them on scan data, although no endpoint missed hold before it (worst +0.034 ns at fast): it
pads every endpoint that meets hold by less than its 0.05 ns margin. Hops into a clock more
than 20 ps later are 94 in the four chains (1,155 before the second stitch), for 173,041 um
of scan wire (138,876 before). The cause of the growth from full-05 to full-06 and the
runs that found it are in :doc:`route-07`.

Router messages
---------------

The functional ECO log (``tools/logs/eco_func_release_1.0.2.log``) has three of the
router's open messages.

- **Coupling ahead of set or reset pins** (RSZ-9971), on the spi_cs_n bond-pad net at 0.71
  of the supply. The couplings probe (``tools/logs/clear_noise_couplings_full-07.log``) reads
  the extraction that the repair reads with its coupling capacitances kept: the bond-pad net
  has 1,619.9 fF, all of it to ground and none coupled to any net at either corner, and the
  pad's core-side net 3.7 fF, none coupled. The warning names no aggressor, so no spacing or
  shield can move it; ``make clear-noise-log`` stays listed in signoff/pending with that
  reason.
- **Nets into or over blocks that need sharper edges** (RSZ-9972), 2 in this build.
  ``make sharp-edges-probe`` (``tools/logs/sharp_edges_full-07.log``) names them by what the
  repair changes, and the same repair with those cures left out changes nothing:

  .. list-table::
     :header-rows: 1

     * - Net before the repair
       - SRAM pins
       - Slow-corner edge before
       - Repair
     * - net12289
       - A_BIST_MEN of sorter_ram_0 and sorter_ram_1
       - 0.325 ns
       - its buf_8 driver becomes a buf_1 that drives a buf_1 and a buf_4 next to the macros
     * - net10922
       - A_DIN[30] of sorter_ram_0 to sorter_ram_2
       - 0.276 ns
       - a buf_4 takes sorter_ram_0 and sorter_ram_1

  In the final layout with the sign-off's parasitics these pins see 0.238 ns (A_BIST_MEN, net
  net15472) and 0.181 and 0.161 ns (A_DIN[30], nets net15473 and net10922) at the slow corner
  (``make sram-paths SRAM_NETS=...``). The repair prints no limit. Three BIST_EN nets with slower edges
  (0.40 to 0.48 ns) and similar coupled shares are not among those it takes, so its rule is
  not a slew limit alone, and these figures are the only description of it. The SRAM
  inputs' own Liberty limit is 1.0 ns.
- **Output ports without a slew limit** (RSZ-9982), slowest tx_data[5] at 3.411 ns. The
  output pads drive the 10 pF board load; their edge rates at every corner, and why the
  16 mA pad was chosen, are in the integration notes (Output pads).
