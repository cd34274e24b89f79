full-09: release 1.0.3, make signoff and the release run from a clean checkout of 17ff979
=========================================================================================

What changed from release 1.0.2
-------------------------------

The RTL is unchanged (frozen at 81c1faf). Release 1.0.3 brings three changes to release
1.0.2 (run :doc:`full-07`), all first built in run :doc:`full-08` of fbb351b:

- **SRAM clock trim.** The functional ECO reads each SRAM's clock lead on the extracted
  routed wires and puts sg13g2_buf_1 stages ahead of the SRAM's clock buffer until the lead
  is within 0.45 ns (flow/sram_trim.tcl). Release 1.0.2 failed ``make check-port-skew`` on
  sorter_ram_0 and sorter_ram_3 (0.522 and 0.513 ns at slow, against 0.5 ns).
- **check-ndr-spacing** reads special wires flush at their ends and regular wires with
  half-width extensions, as the GDS draws them; the 0.110 um gap of release 1.0.2 is 0.420 um
  in the GDS.
- **bist-final** settles a timing check that the cell model gives to D or SCD alike by a
  second run with a probe on those pins.

17ff979 adds to fbb351b only documents and the pending list, which no longer lists
check-port-skew. Its final DEF is byte for byte the final DEF of full-08, and
``scripts/gds_same.py`` finds the two GDS files the same layout (they differ in time stamps).

The build
---------

``make signoff`` ran in a fresh clone of 17ff979 beside the lock, with an empty ``build/``
and an empty HOME, in 108 minutes (15:04 to 16:52 UTC), on six cores for its first 42
minutes and on thirteen after, beside the kit deck's run on the full-08 GDS. Synthesis to
the routed ECO took 5 minutes, the own fill and the GDS 30, the sign-off command 69 (its
drc 68 of them) and the own scripts 4. The build ran from synthesis to the GDS and the
hand-off views, then the sign-off command with ``--record``, which wrote runs/signoff.csv,
then the project's own scripts (below). The sign-off command's lines, every check's::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 121 s
    PASS  placement    3 of 3 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  grid         11 of 11 items passed, 422 s
    PASS  bench        16 of 16 items passed, 554 s
    PASS  parasitics   3 of 3 items passed, 820 s
    PASS  electrical   28 of 28 items passed, 822 s
    OPEN  routing      5 of 6 items passed, 824 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, rst_n on ...
    PASS  coverage     3 of 3 items passed, 829 s
    PASS  gatesim      22 of 22 items passed, 831 s
    PASS  slack        57 of 57 items passed, 831 s
    PASS  macros       11 of 11 items passed, 835 s
    PASS  crossings    11 of 11 items passed, 836 s
    PASS  corners      15 of 15 items passed, 836 s
    PASS  power        5 of 5 items passed, 860 s
    PASS  exceptions   3 of 3 items passed, 925 s
    PASS  constrained  26 of 26 items passed, 926 s
    PASS  clocks       27 of 27 items passed, 926 s
    PASS  sdc          31 of 31 items passed, 926 s
    PASS  rtl          7 of 7 items passed, 940 s
    PASS  ir           2 of 2 items passed, 987 s
    PASS  mutants      2 of 2 items passed, 1081 s
    PASS  lvs          24 of 24 items passed, 2140 s
    PASS  drc          3 of 3 items passed, 4108 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_flush_delay_cycles=28 bench_cycles_per_hit=2 bench_lost_hits=0
    bench_steady_from_ns=25981 bench_steady_to_ns=72078 synth_cells=33487 die_area_um2=5.85e+06
    core_area_um2=2.8781e+06 cell_area_um2=7.6358e+05 wire_length_um=2.7736e+06 power_mw=75.036
    period_ns=8.695 setup_slack_ns=0.64161 hold_slack_ns=0.084602 timed_endpoints=38160
    exceptions=17 excepted_endpoints=7577 max_delays_ns=8.695 multicycles=1
    SIGNOFF OPEN hakodate_clu (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals full-08's, and runs/signoff.csv is byte for byte the file that full-08
wrote.

Setup at slow: func and bist +0.642 ns (tx outputs +0.926 ns), shift +4.083 ns; at fast
+1.170 ns (tx outputs). Hold: +0.167 ns at slow and +0.085 ns at fast in every mode (shift
+0.085 ns at fast); the worst hold endpoints are SRAM data inputs of sums_ram. The sign-off's
port-register skew at slow: clk 0.044 ns, rx_clk 0.029 ns, spi_sck 0.593 ns. Clock slew at
typical is 77.8 ps at most. The mutation check drew the same survivors as before (29 of 30
and 17 of 20 caught), and coverage is 100% of lines and branches. The project's own
scripts::

    PASS 407007 wire segments and 27872 via arrays within 0.5 of DCCURRENTDENSITY at 1.25 times the current
    PASS both nets within 1.6 % of 1.2 V at 75.04 mW
    PASS clk trunk at 2 times minimum width or more on every segment
    PASS port and SRAM clock skew at the slow corner
    PASS port and SRAM clock skew at the fast corner
    PASS signal wires: Metal1 to Metal5 only
    PASS 4 chains, 6880 scan flops
    PASS scan shift through 4 chains
    PASS xprop: no unknown control output in 600 cycles after reset       (RTL and final netlist)
    BIST_RESULT 0xff00                                                    (all eight macros pass)
    BIST FINAL PASS
    timing checks: 4 violation(s), 4 allowed, 0 not allowed               (second run, with the probe)
    free core                       1.416    43053        53.9%
    free core at placement          1.416    39436        51.6%
    clear trees from input pads: 14 nets, 0 without the rule
    FAIL (make clear-noise-log) the router's coupling warning on the spi_cs_n bond-pad net, 0.71
    14 nets carry async_clear_2s; 0 layers with a gap under the rule

One script fails, ``make clear-noise-log``, listed in signoff/pending with its reason, as in
releases 1.0.1 and 1.0.2 (see Router messages).

Port and SRAM skew at slow, as offsets from each group's mean (``make check-port-skew``):
rx 0.033 ns, tx 0.025 ns, SPI 0.624 ns (limit 1.6 ns); SRAM pins 0.332 to 0.468 ns (queue_ram_1
the largest, limit 0.5 ns). At fast: 0.294 ns at most (SPI), SRAM pins 0.198 ns at most.

In bist-final the first simulation gave 4 timing-check violations, 2 of them judged
allowed, and printed ``FAIL 2 timing-check violation(s) not allowed`` for the two at
spi_read_data[9], whose cell model names D and SCD at one limit. Those pins went to the
second run with the probe, whose report was the same, and whose events put both on SCD
while scan_en held SCE low; that second verdict is the check's, and it passed. Since this
release the recipe prints a line between the two verdicts that says so.

The SRAM clock trim
-------------------

From the functional ECO's log (``tools/logs/eco_func_release_1.0.3.log``), leads on the
flow's extraction at slow:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead before the trim (ns)
     - Trim stages
     - Lead after the ECO (ns)
   * - meta_ram
     - 0.395
     - 0
     - 0.396
   * - queue_ram_0
     - 0.456
     - 1
     - 0.358
   * - queue_ram_1
     - 0.449
     - 0
     - 0.450
   * - sorter_ram_0
     - 0.492
     - 1
     - 0.388
   * - sorter_ram_1
     - 0.398
     - 0
     - 0.398
   * - sorter_ram_2
     - 0.397
     - 0
     - 0.397
   * - sorter_ram_3
     - 0.482
     - 1
     - 0.374
   * - sums_ram
     - 0.455
     - 1
     - 0.351

With the sign-off's extraction at slow, ``make check-port-skew`` reads sorter_ram_0 at
0.420 ns and sorter_ram_3 at 0.406 ns (0.522 and 0.513 in release 1.0.2), and every SRAM
within 0.468 ns.

Hold cells
----------

By ``scripts/cell_growth.py`` on this build's stages (full-08's are the same)::

    class                           floorplan     placed        cts        grt      route   eco_func  eco_shift
    clock tree buffers                      0          0       2760          0          0          0          0
    hold cells                              8          0        357         73          0        288          0
    repair buffers, slew                    0       1553          0         26          0          3          0
    repair buffers, capacitance             0       1430          0         10          0          0          0
    repair buffers, fanout                  0       1424          0         65          0          0          0
    repair buffers, timing                703          0       1681          0          0          0          0
    antenna diodes                          0          0          0          5          1          0          0
    SRAM clock buffers                      0          0          8          0          0          4          0
    spare cells                             0        975          0          0          0          0          0
    hold cells in the last stage by the pin they delay: 718
      SRAM inputs 344, scan data (SCD) 198, functional data (D) 106, other 70

.. list-table::
   :header-rows: 1

   * - Hold cells by the pin they delay
     - full-07 (release 1.0.2)
     - full-09 (release 1.0.3)
   * - SRAM inputs
     - 329
     - 344
   * - Scan data (SCD)
     - 199
     - 198
   * - Functional data (D)
     - 107
     - 106
   * - Other
     - 64
     - 70
   * - All
     - 699
     - 718

The functional ECO added 288 hold cells (269 in release 1.0.2). The four trimmed SRAMs clock
later than before, and their input pins lose the same amount of hold margin: the worst hold
endpoint at slow is now an input of sums_ram (+0.167 ns, +0.248 ns in release 1.0.2). The
routed layout that the ECO starts from is byte for byte release 1.0.2's (see Router
messages), so the trim is the only change to the ECO's input, and the 19 more hold cells,
15 of them on SRAM inputs, are its cost. The 0.4 ns lead itself saves 285
(:doc:`../../doc/specification`, SRAM clock lead).

Router messages
---------------

The functional ECO log carries the same three open messages of the router's repair as
release 1.0.2 (excerpt in ``tools/logs/eco_func_release_1.0.3.log``): the coupling warning
on the spi_cs_n bond-pad net at 0.71 of the supply, two nets into the SRAMs sharpened by the
repair, and 19 output ports without a slew limit, the slowest tx_data[5] at 3.411 ns.
The routed layout ahead of the ECO is byte for byte full-07's (the trim is the ECO's first
step, and nothing before it changed), so ``make sharp-edges-probe``, which starts from that
database, reads what it read in full-07: its two nets and their figures are in
:doc:`full-07`. It was not run again, and neither was ``make clear-noise-probe``; the
spi_cs_n bond-pad net and its pad are the same in both layouts.

The release run
---------------

Then ``signoff run signoff/hakodate_clu.toml --release -j 8`` ran on these results in the
same checkout (``--out build/signoff/release``).

It took 30 minutes (16:52 to 17:22 UTC, beside the kit deck's extra rules on one core),
passed 29 checks, the lock and the record among them, and failed one::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  bench        16 of 16 items passed, 144 s
    PASS  crossings    11 of 11 items passed, 188 s
    PASS  antenna      1 of 1 items passed, 207 s
    PASS  placement    3 of 3 items passed, 370 s
    PASS  grid         11 of 11 items passed, 534 s
    PASS  coverage     3 of 3 items passed, 587 s
    FAIL  routing      5 of 6 items passed, 597 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, rst_n on ...
    PASS  power        5 of 5 items passed, 626 s
    PASS  parasitics   3 of 3 items passed, 629 s
    PASS  electrical   28 of 28 items passed, 630 s
    PASS  corners      15 of 15 items passed, 633 s
    PASS  slack        57 of 57 items passed, 633 s
    PASS  rtl          7 of 7 items passed, 692 s
    PASS  macros       11 of 11 items passed, 840 s
    PASS  constrained  26 of 26 items passed, 928 s
    PASS  exceptions   3 of 3 items passed, 929 s
    PASS  clocks       27 of 27 items passed, 929 s
    PASS  sdc          31 of 31 items passed, 929 s
    PASS  gatesim      22 of 22 items passed, 982 s
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  lvs          24 of 24 items passed, 1724 s
    PASS  drc          3 of 3 items passed, 1811 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_flush_delay_cycles=28 bench_cycles_per_hit=2 bench_lost_hits=0
    bench_steady_from_ns=25981 bench_steady_to_ns=72078 synth_cells=33487 die_area_um2=5.85e+06
    core_area_um2=2.8781e+06 cell_area_um2=7.6358e+05 wire_length_um=2.7736e+06 power_mw=75.036
    period_ns=8.695 setup_slack_ns=0.64161 hold_slack_ns=0.084602 timed_endpoints=38160
    exceptions=17 excepted_endpoints=7577 max_delays_ns=8.695 multicycles=1
    SIGNOFF FAIL hakodate_clu (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

A release admits no pending row, so the ``tool:`` row of the layer check counts as a failure
there. runs/signoff.csv is the file that the build's ``--record`` wrote, committed
unchanged, and the release run's record check found every figure within its tolerance of
it. Release 1.0.3 is therefore not signed off by the command, for the same reason as
releases 1.0 to 1.0.2.

Kit DRC
-------

``make kit-drc`` ran twice on this layout. The first run took the GDS of full-08, which is
this build's layout (see above), with its two parts started apart (the make targets
kit-drc-tables and kit-drc-extra, at 14:57 UTC). The tables, in eight parts, took 2,850 s
and found only the 2,048 allowed markers. Its extra rule set, on one core in the deck's deep
mode, printed 230 of its 284 rule lines by 20:46 UTC, every one with 0 markers but one::

    2026-12-24 18:17:30 Rule M2.c1: 4 error(s)

and was then stopped with the machine, in the metal slit rules, which came in the last three
minutes of the run on release 1.0.2's GDS. The markers' places are written only when the run ends, so that run gives no verdict.

The second run is ``make kit-drc`` in the clean checkout of full-09, on this build's own
GDS, started at 21:07 UTC. Its tables took 3,675 s beside the extra rule set and a CI run,
and found again only the allowed markers::

    allowed  metal1_pin_Offgrid       2048 in RM_IHPSG13_1P_64x64_c2_bm_bist       first at (1933.57, 1777.08) in RM_IHPSG13_1P_BLDRV
    1 reports, 1 rule and cell pairs with markers, 0 not allowed

The extra rule set of this run ran twice side by side from 21:07 UTC: as the make target
kit-drc-extra does, on one thread, and with ``KIT_DRC_THREADS=4`` and ``KIT_DRC_DIR`` set to
``build/checks/kit_drc_t4``. The deck in deep mode kept to about one core on four threads
too (109% of a core). The four-thread run ended first, after 19,220 s, with the same
rule lines as release 1.0.2's run and only one of them above 0::

    2026-12-25 00:23:08 Rule M2.c1: 4 error(s)
    2026-12-25 02:28:18 Number of DRC errors for maximum rule set: 4

``make kit-drc-summary KIT_DRC_EXTRA_DIR=build/checks/kit_drc_t4/extra_deep`` on both parts::

    extra rules: 284 of 272 rules printed, 4 markers, finished after 320.4 min
    extra rule M2.c1                       4 markers
    FAIL     M2.c1                       4 in RM_IHPSG13_2P_512x32_c2_bm_bist      first at (742.75, 1324.03) in RM_IHPSG13_2P_ROWDEC7
    allowed  metal1_pin_Offgrid       2048 in RM_IHPSG13_1P_64x64_c2_bm_bist       first at (1933.57, 1777.08) in RM_IHPSG13_1P_BLDRV
    2 reports, 2 rule and cell pairs with markers, 1 not allowed

These are the 4 markers inside the kit's 2P SRAM row decoder that release 1.0.2's run found,
at the same place, and that the same deck in flat mode does not find (:doc:`full-07`). No
other rule marks anything, so ``make kit-drc`` fails only on them and stays open for the
reason that the README's open row gives. The one-thread run was still in the latch-up rules,
with 226 rule lines and the same M2.c1 line as the only one above 0, when this record was
last written.

CI
--

``make ci`` (through ``.ci/run``) ran in a fresh clone of d9ebd5a, which holds this record's
first version, with an empty HOME: 25 passed, 0 failed, in 14 minutes on thirteen cores
beside the kit deck's extra rules. The clone stood outside the work area, so its lock
check read N/A. It ran again, the same way, in fresh clones of 15361c2 and of e48b8d7, which gives the kit deck's end result above: 25 passed, 0 failed, each time.

The layer check, again
----------------------

The routing group's layer check was run alone again with signoff 1.6d on the full-08 build
(``--only routing``, 302 s): the same 52 bond-pad ports on TopMetal2, so the ``tool:`` row
stands and ``make check-signal-layers`` stays in its place. It was run alone once more on this
build's own results in its clean checkout (``--only routing``, 1,003 s beside the kit deck's
run), with the same result::

    OPEN  routing      5 of 6 items passed, 1003 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, rst_n on TopMetal2 at 1298.000 2395.000 um, ...
