full-06: release 1.0.1, make signoff and the release run from a clean checkout of 3aca367
========================================================================================

What changed from full-05
-------------------------

Release 1.0 was read as a block hand-off, and five things stood in its way (review rows
RV-9 to RV-13 of :doc:`../../doc/design_review`). The RTL is unchanged (frozen at 81c1faf).

- **Clear trees.** In release 1.0 the router's repair warned, in the functional ECO, that
  switching neighbours could move two nets ahead of set or reset pins, the worst by 0.81 of
  the supply (excerpt in ``tools/logs/eco_func_release_1.0.log``). Probes on the routed
  database (``tools/clear_noise_probe.tcl``) named both: the spi_cs_n pad's core-side net
  (``_1942_``, 42 um of Metal2 from the pad's p2c pin into a buf_2, the head of the SPI
  frame clear to 23 clear pins) and the spi_cs_n bond-pad net (0.71). Extraction with the
  couplings by net pair gave ``_1942_`` 3.6 fF with 0.1 fF coupled, and 40 to 60% of the
  capacitance coupled on the tree's fan-out nets, which ran about 480 um through inverters,
  two delay cells and buf_1 buffers to the frame flops. test_mode reaches the same clears
  through the frame clear gate, on 150 fF of Metal5 with 30% coupled, mostly to clock nets.
  flow/async_clears.tcl now finds every input pad whose signal reaches a set or reset pin
  without a register (spi_cs_n and test_mode), puts a fixed, kept buf_16 on the row under
  the pad, keeps the pad's own net (a first try without that let the placement repair put a
  buf_1 ahead of the buf_16, 125 um away, and the pad net read 0.99), places the SPI target
  in a region under its four pads, and gives every net of both trees a double-spacing rule
  before global and detailed routing and after each ECO repair. With a buf_8 in place of the
  buf_2 the pad net still counted; with the buf_16 it no longer does.
- **Spare cells.** flow/spare_cells.tcl adds 65 groups after global placement (975 cells,
  11,676 um2).
- **Kit DRC.** ``make kit-drc`` runs the deck's tables in eight parts and its extra rule set
  on its own, with time-stamped rule lines.
- **Counters and mutant 105.** The counters' rule around a datapath soft reset is stated
  and asserted in the simulator runs (``make counter-rule``).
- **Final-netlist BIST.** Every timing-check violation is named with its pins and judged.

The flow of the tree (route-06, in the working build) took 2.6 minutes from placement to the
ECO and showed the warning on the bond-pad net alone.

The build
---------

``make signoff`` ran in a fresh clone of commit 3aca367 with an empty ``build/`` and an empty
HOME (50 minutes). It built the design from synthesis to the GDS and the hand-off views, ran
the sign-off command with ``--record``, which wrote runs/signoff.csv, and the project's own
scripts::

    PASS  lock, design, size, structure, equiv, crossings, bench, antenna, placement,
          parasitics, electrical, corners, slack, grid, constrained, clocks, exceptions,
          sdc, coverage, macros, gatesim, power, rtl, ir, mutants
    OPEN  routing      5 of 6 items passed, 364 s
          fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um ...
          [open: tool: the check counts the top-level ports ...]
    PASS  lvs          24 of 24 items passed, 864 s
    PASS  drc          3 of 3 items passed, 1787 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=33487 ... cell_area_um2=7.6906e+05 ... power_mw=75.582
    period_ns=8.695 setup_slack_ns=0.61595 hold_slack_ns=0.044636 ...
    SIGNOFF OPEN hakodate_clu (not signed off): 28 passed; open: routing; not applicable:
    frozen, rebuilt, levels, faults, record

Setup by mode at slow: func and bist +0.616 ns, shift +3.791 ns; at fast +1.224 ns. Hold:
func and bist +0.262 ns at slow and +0.095 ns at fast, shift +0.045 ns at fast. The
mutation check drew the same survivors as before (15, 93, 105, 107). The project's own
scripts::

    PASS 408023 wire segments and 27872 via arrays within 0.5 of DCCURRENTDENSITY at 1.25 times the current
    PASS both nets within 1.6 % of 1.2 V at 75.58 mW
    PASS clk trunk at 2 times minimum width or more on every segment
    PASS port and SRAM clock skew at the slow corner
    PASS port and SRAM clock skew at the fast corner
    PASS signal wires: Metal1 to Metal5 only
    PASS 4 chains, 6880 scan flops
    chain 0: rx_data[0] to tx_data[0], 1720 flops, 256 bits checked      (and chains 1 to 3)
    PASS scan shift through 4 chains
    PASS xprop: no unknown control output in 600 cycles after reset       (RTL and final netlist)
    BIST_RESULT 0xff00                                                    (all eight macros pass)
    BIST FINAL PASS
    [tchk] timing checks (report-only, unit 1ps): 2 violation(s) on 1 instance(s)
    violation 14779.145 ns u_core.u_link_rx.hit[20]$_DFFE_PP_ (sg13g2_sdfrbpq_1) $setup SCD rise
      to CLK rise ... short by 13 ps: allowed, scan input, SCE held low by scan_en
    violation 15499.145 ns (the same pin, 720 ns later): allowed
    timing checks: 2 violation(s), 2 allowed, 0 not allowed
    free core                       1.416    42987        54.3%
    free core at placement          1.416    39436        51.6%
    spare cells: 975, 11676 um2, 0.82% of the free core and 1.52% of the cell area, counted above
    clear trees from input pads: 16 nets, 0 without the rule
    other nets into set or reset pins: 0 (and 1057 driven by tie cells)
    synchronous reset trees: 5 roots, 80 nets, worst coupled share 95.4%
    FAIL (make clear-noise-log) the router's coupling warning on the spi_cs_n bond-pad net, 0.71
    pass Metal2 98 segments of ruled nets, every gap to other wires at least 0.420 um, 8 gaps
      under the rule on pin-access jogs of 1.0 um or less, the smallest 0.280 um
    pass Metal3, Metal4, Metal5 at least 0.420 um
    16 nets carry async_clear_2s; 0 layers with a gap under the rule

The two timing-check violations are where a clk flop's scan path enters an rx_clk flop's
scan input, which is not used while scan_en is low. The 14 of release 1.0 were of the same
kinds (twelve such SCD misses at one edge, one where an spi_sck flop's scan path enters clk,
and two on the request synchronizer's first stage), read with the same filter on release
1.0's netlist and SDF. The final-netlist bench also had its clk run 1 ps slow, which is
fixed.

Coupling warning
----------------

The functional ECO log of this build has the router's coupling warning once, on the
spi_cs_n bond-pad net at 0.71 of the supply, and no core net (excerpt in
``tools/logs/eco_func_release_1.0.1.log``; release 1.0's in
``tools/logs/eco_func_release_1.0.log``). The probes on this build's ECO database
(``tools/logs/clear_noise_probe_full-06.log``) read 0.71 with the layout as it is, with a
buf_16 as the board's driver, with a drive of zero, and with the spi_sck and spi_mosi pads
moved 600 um away; 0.73 with 5 pF more on the port; and no warning with the bond pad taken
off the net or the port held constant. The figure follows the bond pad's own capacitance and
nothing that the block or its board driver changes, so ``make clear-noise-log`` fails and is
listed in signoff/pending; the integration notes ask the board for a clean driver.

Static drop and supply EM
-------------------------

75.6 mW at the typical corner over 25,981 to 72,078 ns of the workload run (pads 32.1 mW,
macros 10.2 mW, clock 8.0 mW). Drop is against 1.6% of 1.2 V, which is 2% at 1.25 times the
peak current. EM takes 1.25 times the current against half of the technology LEF's DC limit.

.. list-table::
   :header-rows: 1

   * - Net or class
     - Worst
     - Place (um)
     - Figure
     - Checked
   * - VDD drop
     - 7.77 mV, 0.648% (0.809% at 1.25 times)
     - 1,588.1, 1,719.9, Metal1
     - limit 1.6%
     - every pin
   * - VSS drop
     - 6.26 mV, 0.521% (0.652%)
     - 1,541.8, 1,723.5, Metal1
     - limit 1.6%
     - every pin
   * - Metal1 rails
     - 0.095 of 0.220 mA
     - 1,035.4, 1,220.9
     - 43.1%
     - 377,611 segments
   * - Metal5 straps
     - 0.311 of 3.0 mA
     - 1,435.0, 990.5
     - 10.4%
     - 18,546
   * - TopMetal1 straps
     - 1.61 of 22.5 mA
     - 435.0, 335.9
     - 7.1%
     - 5,125
   * - TopMetal2 straps
     - 3.13 of 24.0 mA
     - 333.0, 1,337.9
     - 13.0%
     - 5,143
   * - Core ring
     - 6.36 of 90.0 mA
     - 333.0, 2,119.0
     - 7.1%
     - 1,112
   * - Pad connections
     - 4.37 of 106.6 mA
     - 295.0, 2,118.0
     - 4.1%
     - 486
   * - Via1 to Via4 arrays
     - 0.074 of 1.40 mA (7 cuts)
     - 1,035.0, 1,220.9
     - 5.3%
     - 4,031 each, Via4 9,967
   * - TopVia1 arrays
     - 0.645 of 6.30 mA (9 cuts)
     - 1,235.0, 990.5
     - 10.2%
     - 5,017
   * - TopVia2
     - 0.974 of 5.0 mA (1 cut)
     - 370.8, 737.9
     - 19.5%
     - 795

The EM script leaves out the pads', corners' and bond pads' own metal (2,077 segments), the
SRAMs' own Metal4 supply pins and the standard cells' own Metal1 pins, all of which are the
kit's, and the IO supplies, which the sign-off does not analyse.

Cells that the layout added
---------------------------

By ``scripts/cell_growth.py`` on this build::

    class                           floorplan     placed        cts        grt   eco_func  eco_shift
    clock tree buffers                      0          0       2591          0          0          0
    hold cells                              8          0        515        115        292          0
    repair buffers, slew                    0       1553          0         28          8          0
    repair buffers, capacitance             0       1430          0         11          2          0
    repair buffers, fanout                  0       1424          0         50          0          0
    repair buffers, timing                703          0       1419          0          0          0
    antenna diodes                          0          0          0          4          2          0
    spare cells                             0        975          0          0          0          0
    hold cells in the last stage by the pin they delay: 922
      SRAM inputs 508, scan data (SCD) 256, functional data (D) 61, other 97

Hold cells grew from 550 in full-05 to 922, of them 508 on SRAM inputs (290 before) and 256
on scan data (118), and the functional ECO added 292 (121). The worst hold slack at fast fell
from +0.084 to +0.045 ns (shift). The cause was not traced in this run; the clock tree now
has 65 more sinks (the spare flops) and the SPI target moved, and the SRAM sinks' spread is
within the skew check (0.325 ns at most against 0.5).

The release run
---------------

Then ``signoff run signoff/hakodate_clu.toml --release -j 10`` ran on these results in the
same checkout (15 minutes). It passed 29 checks and failed one::

    FAIL  routing      5 of 6 items passed, 327 s
    PASS  lvs          24 of 24 items passed, 810 s
    PASS  drc          3 of 3 items passed, 870 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL hakodate_clu (not signed off): 29 passed; failed: routing; not applicable:
    frozen, rebuilt, levels, faults

A release admits no pending row, so the ``tool:`` row of the layer check counts as a failure
there. runs/signoff.csv is the file that the build's ``--record`` wrote, committed unchanged,
and the release run's record check found every figure within its tolerance of it.

``make ci`` ran in a fresh clone of a6b2d39 with an empty ``build/`` and HOME: 19 passed,
0 failed, in 6.6 minutes.

Kit DRC
-------

``make kit-drc`` ran on the GDS of the working build of the same flow, whose geometry is the
release build's (``scripts/gds_same.py``; the files differ only in time stamps). The deck's
tables, in eight parallel parts with recommended rules left out, took 1,449 s and found only
the 2,048 metal1_pin_Offgrid markers inside the kit's 64x64 SRAM cell, which are allowed by
name. The extra rule set, run on its own on one core in the deck's deep mode, finished after
164.4 minutes (9,859 s; its slowest rules were the latch-up rules) and found 4 markers of
M2.c1, in the seal ring at the die's corner (first at 9.99, 5.14 um). So ``make kit-drc``
fails on them, and they are open: the seal ring comes from the kit's own generator, and the
marker's cause was not traced in this session. A second copy of the extra rules in the flat
mode had not printed its first rule after four hours and was stopped.
