full-13: release 1.2, make signoff end to end in a clean checkout
===================================================================

``make signoff`` in a fresh clone of 41a283a beside the lock, with an empty ``build/`` and an
empty HOME, on ten cores shared with other runs, from 15:56 to 17:47 UTC (111 minutes):
synthesis to the routed ECO, seal ring and fill, the hand-off views, the sign-off command with
``--record``, the own scripts, the sorter model's jump check and the jump_margin case on the
old rule. Nothing was run again. The final DEF and netlist are byte for byte those of the
working build that gave the figures during the change, and ``scripts/gds_same.py`` finds the
GDS the same layout.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    OPEN  routing      5 of 6 items passed, 677 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, ... [open: tool: ...]
    PASS  power        5 of 5 items passed, 723 s
    PASS  mutants      2 of 2 items passed, 987 s
    PASS  lvs          24 of 24 items passed, 1973 s
    PASS  drc          3 of 3 items passed, 3636 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=30282 ... cell_area_um2=7.3597e+05 wire_length_um=2.6599e+06 power_mw=63.091
             period_ns=8.695 setup_slack_ns=0.63753 hold_slack_ns=0.049503 ...
    SIGNOFF OPEN hakodate_clu (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed: design, size, structure, antenna, placement, crossings, equiv,
grid, bench (17 of 17), parasitics, electrical, slack, corners, coverage, gatesim, macros,
exceptions, constrained, clocks, sdc, ir and rtl. The goals group holds release 1.2's power
goal, ``power_mw`` at most 68.591 mW. ``--record`` renewed runs/signoff.csv.

The release run on those results, ``signoff run signoff/hakodate_clu.toml --release -j 4``,
from 17:58 to 18:32 UTC, with the lock, record and goals groups::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  routing      5 of 6 items passed, 1346 s
    PASS  lvs          24 of 24 items passed, 1920 s
    PASS  drc          3 of 3 items passed, 2006 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL hakodate_clu (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

A release admits no open item, so the ``tool:`` row fails it, as it failed release 1.1's.

Own scripts
-----------

Every script passed but ``make clear-noise-log``, listed in signoff/pending as before (the
router's estimate on the spi_cs_n bond-pad net); ``make`` ended with exit 2 for that alone.

- check-em: worst a Metal1 rail at 38.3% of its derated limit (release 1.1: 47.0%); Metal5
  straps 9.0%, TopMetal1 5.5%, TopMetal2 9.5%, ring 4.8%, pad connections 2.8%, Via1 to Via4
  4.2%, TopVia1 8.3%, TopVia2 14.8%.
- ir-report at 63.09 mW: VDD 0.463% (5.56 mV), VSS 0.371% (4.45 mV), limit 1.6%.
- check-clock-trunk: 3 trunk nets at 0.400 um or more over 6,379 sinks.
- check-port-skew at slow: rx 0.097 ns, SPI 0.550 ns (of 1.6 ns), SRAM pins 0.459 ns at most
  (u_meta_ram); at fast: rx 0.036, tx 0.021, SPI 0.262 and SRAM pins 0.171 ns at most.
- check-signal-layers, scan-sim (4 chains, 6,881 scan flops, the new wr_store flop among them),
  xprop on RTL and netlist, clear-nets, check-ndr-spacing: pass.
- bist-final: all eight macros pass; 7 timing-check violations on 5 instances, all allowed,
  none ambiguous: three on the scan data input of two bank flops, and four on the first stages
  of three synchronizers (two bits of the link FIFO's write pointer and the CSR block's request).
- utilization: 52.0% of the free core (0.736 of 1.416 mm2), 49.7% at placement, listed in
  signoff/pending against the specification's 54%.
- model-jump: the old rule steps back at 3 buckets with a delay of 2 and at 4 with a delay
  of 3; the rule does not. jump-rule-old: the jump_margin case fails on the old rule.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (full-10, full-11)
     - Release 1.2 (full-13)
   * - power_mw, typical corner, peak window
     - 75.035 mW (pads 32.078)
     - 63.091 mW (pads 32.044)
   * - core, all but the pads
     - 42.957 mW
     - 31.047 mW, 27.7% less (goal: 15%)
   * - synthesized cells
     - 33,497 (sign-off count 33,487 for 1.0.3)
     - 30,312 (sign-off count 30,282)
   * - clock tree cells on the final layout
     - 2,760
     - 1,688
   * - leaf cells, sinks each
     - 2,106, 3.3
     - 1,194, 5.9
   * - hold cells on the final layout (on SRAM inputs)
     - 718 (344)
     - 440 (293)
   * - placement repair buffers, slew, capacitance and fanout, final layout
     - 3,521
     - 3,162
   * - timing repair buffers, final layout
     - 2,182
     - 1,858
   * - registers behind a clock gate
     - 3,256 of 6,945
     - 5,509 of 6,953 (the 43 new gates' groups)
   * - clk latency at slow, sign-off skew
     - 1.715 ns, 0.865 ns
     - 1.601 ns, 0.801 ns
   * - setup at slow (func, bist / shift), fast
     - +0.633 / +4.081 ns, +1.169 ns
     - +0.638 / +3.662 ns, +1.096 ns
   * - hold at slow and fast
     - +0.167 ns, +0.085 ns
     - +0.164 ns, +0.050 ns
   * - leakage at slow (1.08 V, 125 C)
     - 0.052 mW
     - 0.051 mW
   * - static IR drop, VDD and VSS
     - 0.671%, 0.508%
     - 0.463%, 0.371%
   * - utilization of the free core
     - 53.9%
     - 52.0%
   * - die and outline
     - 2,340 x 2,500 um, core 1,620 x 1,780 um
     - the same, with the same pads, notch, macro placement, grid and spare plan

The first attempt met the goal, so no second one was made. The registers' clock pins gave
8.0 mW, the clock tree's cells 2.4 mW (the trees below closed gates are quiet), the logic
1.3 mW and the two 64x64 SRAMs 0.6 mW. By unit, the CSR block fell by 3.1 mW, the cluster
engine by 2.3 mW, the link FIFO by 2.2 mW, the table manager by 2.1 mW and the centroid unit
by 1.3 mW. The spare plan is the same script; it placed 1,080 spare cells (release 1.1: 975),
since its lattice follows the banks' and sorter's placed boxes.

Kit DRC
-------

``make kit-drc``'s two parts run on the working build's GDS, the same layout: the rule tables
(``make kit-drc-tables``) and the extra rule set in deep mode on one core
(``make kit-drc-extra``, started at 16:08 UTC; it took 293 minutes on release 1.1's GDS).
The tables ended in 3,254 s with only the 2,048 allowed metal1_pin_Offgrid markers inside
the kit's 64x64 SRAM, as on release 1.1. At 19:02 the extra rule set had printed 223 of its
272 rules in 173 minutes, all with 0 markers but M2.c1 with 4 (the rule allowed by name for
the kit's 2P SRAM), and ``make kit-drc-summary`` fails, as it must, on the unfinished run.

CI
--

``make ci`` in a fresh clone of 352a4c7 with an empty HOME: 32 passed, 0 failed, 19 min 18 s.

Power by group and unit
-----------------------

Generated by ``scripts/power_compare.py`` from the tables of ``make power-breakdown`` on
full-11's and full-13's builds (``make power-breakdown POWER_SIGNOFF=B/signoff/hakodate_clu
POWER_DEF=B/flow/final/hakodate_clu.def`` with ``B`` full-13's ``build/``; the breakdown
totals 62.816 mW against the sign-off's 63.091 mW). The whole breakdown of release 1.2
follows it.

Power by group, typical corner, in mW: release 1.1 (full-11) and release 1.2 (full-13)

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (full-11)
     - release 1.2 (full-13)
     - change
     - change, share of the core
   * - clock: tree cells and clock muxes
     - 7.347
     - 4.991
     - -2.356
     - -5.5%
   * - clock: clock gates
     - 0.153
     - 0.283
     - +0.130
     - +0.3%
   * - clock: register clock pins
     - 15.822
     - 7.857
     - -7.965
     - -18.7%
   * - registers, but their clock pins
     - 3.692
     - 3.883
     - +0.191
     - +0.4%
   * - combinational logic
     - 5.493
     - 4.213
     - -1.280
     - -3.0%
   * - pads
     - 32.079
     - 32.045
     - -0.034
     - -0.1%
   * - SRAM meta_ram
     - 4.187
     - 3.879
     - -0.308
     - -0.7%
   * - SRAM queue_ram_0
     - 0.254
     - 0.254
     - +0.000
     - +0.0%
   * - SRAM queue_ram_1
     - 0.248
     - 0.248
     - +0.000
     - +0.0%
   * - SRAM sorter_ram_0
     - 0.301
     - 0.301
     - +0.000
     - +0.0%
   * - SRAM sorter_ram_1
     - 0.301
     - 0.301
     - +0.000
     - +0.0%
   * - SRAM sorter_ram_2
     - 0.301
     - 0.301
     - +0.000
     - +0.0%
   * - SRAM sorter_ram_3
     - 0.301
     - 0.301
     - +0.000
     - +0.0%
   * - SRAM sums_ram
     - 4.267
     - 3.959
     - -0.308
     - -0.7%
   * - core (all but the pads)
     - 42.667
     - 30.771
     - -11.896
     - -27.9%
   * - total
     - 74.746
     - 62.816
     - -11.930
     - -28.0%

Power by unit, typical corner, in mW: release 1.1 (full-11) and release 1.2 (full-13)

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 (full-11)
     - release 1.2 (full-13)
     - change
     - change, share of the core
   * - pads
     - 32.121
     - 32.093
     - -0.028
     - -0.1%
   * - cluster_engine
     - 5.561
     - 3.226
     - -2.335
     - -5.5%
   * - sums_ram
     - 4.368
     - 4.024
     - -0.344
     - -0.8%
   * - meta_ram
     - 4.261
     - 3.962
     - -0.299
     - -0.7%
   * - link_fifo
     - 3.511
     - 1.333
     - -2.178
     - -5.1%
   * - time_sorter
     - 3.487
     - 3.468
     - -0.019
     - -0.0%
   * - csr_block
     - 3.298
     - 0.240
     - -3.058
     - -7.2%
   * - table_manager
     - 2.839
     - 0.750
     - -2.089
     - -4.9%
   * - centroid_unit
     - 2.392
     - 1.100
     - -1.292
     - -3.0%
   * - bank_1
     - 1.932
     - 1.915
     - -0.017
     - -0.0%
   * - bank_3
     - 1.923
     - 1.942
     - +0.019
     - +0.0%
   * - bank_0
     - 1.922
     - 1.950
     - +0.028
     - +0.1%
   * - bank_2
     - 1.901
     - 1.931
     - +0.030
     - +0.1%
   * - link_rx
     - 0.751
     - 0.868
     - +0.117
     - +0.3%
   * - out_queue
     - 0.673
     - 0.194
     - -0.479
     - -1.1%
   * - link_tx
     - 0.662
     - 0.676
     - +0.014
     - +0.0%
   * - spare cells
     - 0.509
     - 0.566
     - +0.057
     - +0.1%
   * - sorter_ram_2
     - 0.403
     - 0.371
     - -0.032
     - -0.1%
   * - sorter_ram_3
     - 0.375
     - 0.368
     - -0.007
     - -0.0%
   * - sorter_ram_1
     - 0.372
     - 0.369
     - -0.003
     - -0.0%
   * - sorter_ram_0
     - 0.369
     - 0.368
     - -0.001
     - -0.0%
   * - mbist
     - 0.369
     - 0.379
     - +0.010
     - +0.0%
   * - queue_ram_0
     - 0.300
     - 0.282
     - -0.018
     - -0.0%
   * - queue_ram_1
     - 0.289
     - 0.271
     - -0.018
     - -0.0%
   * - spi_target
     - 0.063
     - 0.077
     - +0.014
     - +0.0%
   * - rx_clock_mux
     - 0.038
     - 0.037
     - -0.001
     - -0.0%
   * - spi_clock_mux
     - 0.019
     - 0.010
     - -0.009
     - -0.0%
   * - core_reset_sync
     - 0.013
     - 0.017
     - +0.004
     - +0.0%
   * - rx_reset_sync
     - 0.012
     - 0.015
     - +0.003
     - +0.0%
   * - link_reset$_SDFF_PP1_
     - 0.008
     - 0.007
     - -0.001
     - -0.0%
   * - datapath_reset$_SDFF_PP1_
     - 0.006
     - 0.007
     - +0.001
     - +0.0%
   * - top
     - 0.000
     - 0.002
     - +0.002
     - +0.0%
   * - total
     - 74.746
     - 62.816
     - -11.930
     - -28.0%


Release 1.2's breakdown
-----------------------

Generated by ``make power-breakdown`` on full-13's build.

Power by group, typical corner, in mW (the sign-off's power_mw: 63.091)

.. list-table::
   :header-rows: 1

   * - group
     - internal
     - switching
     - leakage
     - total
     - share
   * - clock: tree cells and clock muxes
     - 1.826
     - 3.164
     - 0.001
     - 4.991
     - 7.9%
   * - clock: clock gates
     - 0.273
     - 0.010
     - 0.000
     - 0.283
     - 0.5%
   * - clock: register clock pins
     - 7.857
     - 0.000
     - 0.000
     - 7.857
     - 12.5%
   * - registers, but their clock pins
     - 3.291
     - 0.587
     - 0.005
     - 3.883
     - 6.2%
   * - combinational logic
     - 1.061
     - 3.149
     - 0.003
     - 4.213
     - 6.7%
   * - pads
     - 3.869
     - 28.176
     - 0.000
     - 32.045
     - 51.0%
   * - SRAM meta_ram
     - 3.879
     - 0.000
     - 0.000
     - 3.879
     - 6.2%
   * - SRAM queue_ram_0
     - 0.253
     - 0.000
     - 0.000
     - 0.254
     - 0.4%
   * - SRAM queue_ram_1
     - 0.248
     - 0.000
     - 0.000
     - 0.248
     - 0.4%
   * - SRAM sorter_ram_0
     - 0.301
     - 0.000
     - 0.000
     - 0.301
     - 0.5%
   * - SRAM sorter_ram_1
     - 0.301
     - 0.000
     - 0.000
     - 0.301
     - 0.5%
   * - SRAM sorter_ram_2
     - 0.301
     - 0.000
     - 0.000
     - 0.301
     - 0.5%
   * - SRAM sorter_ram_3
     - 0.301
     - 0.000
     - 0.000
     - 0.301
     - 0.5%
   * - SRAM sums_ram
     - 3.959
     - 0.000
     - 0.000
     - 3.959
     - 6.3%
   * - core (all but the pads)
     - 
     - 
     - 
     - 30.771
     - 49.0%
   * - total
     - 27.720
     - 35.085
     - 0.011
     - 62.816
     - 100%

Power by unit, typical corner, in mW: the unit's own cells, the flow's cells charged to it (clock tree, repair, hold and port buffers, by the pins that they drive), its registers and their clock-pin power

.. list-table::
   :header-rows: 1

   * - unit
     - own cells
     - flow cells
     - total
     - registers
     - register clock pins
     - share
   * - pads
     - 32.045
     - 0.048
     - 32.093
     - 0
     - 0.000
     - 51.1%
   * - sums_ram
     - 3.959
     - 0.065
     - 4.024
     - 0
     - 0.000
     - 6.4%
   * - meta_ram
     - 3.879
     - 0.083
     - 3.962
     - 0
     - 0.000
     - 6.3%
   * - time_sorter
     - 2.398
     - 1.069
     - 3.468
     - 1362
     - 1.306
     - 5.5%
   * - cluster_engine
     - 2.448
     - 0.778
     - 3.226
     - 534
     - 1.033
     - 5.1%
   * - bank_0
     - 1.317
     - 0.633
     - 1.950
     - 632
     - 0.818
     - 3.1%
   * - bank_3
     - 1.326
     - 0.616
     - 1.942
     - 632
     - 0.818
     - 3.1%
   * - bank_2
     - 1.326
     - 0.605
     - 1.931
     - 632
     - 0.818
     - 3.1%
   * - bank_1
     - 1.322
     - 0.593
     - 1.915
     - 632
     - 0.817
     - 3.0%
   * - link_fifo
     - 0.923
     - 0.409
     - 1.333
     - 554
     - 0.415
     - 2.1%
   * - centroid_unit
     - 0.848
     - 0.252
     - 1.100
     - 326
     - 0.368
     - 1.8%
   * - link_rx
     - 0.484
     - 0.384
     - 0.868
     - 78
     - 0.271
     - 1.4%
   * - table_manager
     - 0.493
     - 0.257
     - 0.750
     - 392
     - 0.133
     - 1.2%
   * - link_tx
     - 0.466
     - 0.210
     - 0.676
     - 69
     - 0.293
     - 1.1%
   * - spare cells
     - 0.000
     - 0.566
     - 0.566
     - 0
     - 0.355
     - 0.9%
   * - mbist
     - 0.253
     - 0.126
     - 0.379
     - 367
     - 0.232
     - 0.6%
   * - sorter_ram_2
     - 0.301
     - 0.070
     - 0.371
     - 0
     - 0.000
     - 0.6%
   * - sorter_ram_1
     - 0.301
     - 0.068
     - 0.369
     - 0
     - 0.000
     - 0.6%
   * - sorter_ram_0
     - 0.301
     - 0.067
     - 0.368
     - 0
     - 0.000
     - 0.6%
   * - sorter_ram_3
     - 0.301
     - 0.066
     - 0.368
     - 0
     - 0.000
     - 0.6%
   * - queue_ram_0
     - 0.254
     - 0.028
     - 0.282
     - 0
     - 0.000
     - 0.4%
   * - queue_ram_1
     - 0.248
     - 0.023
     - 0.271
     - 0
     - 0.000
     - 0.4%
   * - csr_block
     - 0.133
     - 0.107
     - 0.240
     - 518
     - 0.079
     - 0.4%
   * - out_queue
     - 0.114
     - 0.080
     - 0.194
     - 98
     - 0.072
     - 0.3%
   * - spi_target
     - 0.004
     - 0.072
     - 0.077
     - 49
     - 0.000
     - 0.1%
   * - rx_clock_mux
     - 0.006
     - 0.031
     - 0.037
     - 0
     - 0.000
     - 0.1%
   * - core_reset_sync
     - 0.010
     - 0.007
     - 0.017
     - 2
     - 0.010
     - 0.0%
   * - rx_reset_sync
     - 0.009
     - 0.007
     - 0.015
     - 2
     - 0.009
     - 0.0%
   * - spi_clock_mux
     - 0.000
     - 0.010
     - 0.010
     - 0
     - 0.000
     - 0.0%
   * - link_reset$_SDFF_PP1_
     - 0.005
     - 0.002
     - 0.007
     - 1
     - 0.005
     - 0.0%
   * - datapath_reset$_SDFF_PP1_
     - 0.005
     - 0.002
     - 0.007
     - 1
     - 0.005
     - 0.0%
   * - top
     - 0.000
     - 0.002
     - 0.002
     - 0
     - 0.000
     - 0.0%
   * - total
     - 55.479
     - 7.337
     - 62.816
     - 6881
     - 7.857
     - 100%

SRAM ports: share of cycles with the enable (MEN), write (WEN) and read (REN) high, from their duty in the workload window, and the macro's power in mW

.. list-table::
   :header-rows: 1

   * - SRAM
     - port
     - MEN
     - WEN
     - REN
     - macro power
   * - meta_ram
     - A
     - 0.805
     - 0.500
     - 0.500
     - 3.879
   * - queue_ram_0
     - A
     - 0.108
     - 0.108
     - 0.000
     - 0.254
   * - queue_ram_0
     - B
     - 0.108
     - 0.000
     - 0.108
     - 0.254
   * - queue_ram_1
     - A
     - 0.108
     - 0.108
     - 0.000
     - 0.248
   * - queue_ram_1
     - B
     - 0.108
     - 0.000
     - 0.108
     - 0.248
   * - sorter_ram_0
     - A
     - 0.109
     - 0.109
     - 0.000
     - 0.301
   * - sorter_ram_0
     - B
     - 0.109
     - 0.000
     - 0.109
     - 0.301
   * - sorter_ram_1
     - A
     - 0.109
     - 0.109
     - 0.000
     - 0.301
   * - sorter_ram_1
     - B
     - 0.109
     - 0.000
     - 0.109
     - 0.301
   * - sorter_ram_2
     - A
     - 0.109
     - 0.109
     - 0.000
     - 0.301
   * - sorter_ram_2
     - B
     - 0.109
     - 0.000
     - 0.109
     - 0.301
   * - sorter_ram_3
     - A
     - 0.109
     - 0.109
     - 0.000
     - 0.301
   * - sorter_ram_3
     - B
     - 0.109
     - 0.000
     - 0.109
     - 0.301
   * - sums_ram
     - A
     - 0.805
     - 0.500
     - 0.500
     - 3.959

Clock gates by kind: gates, registers behind them, the enables' duty (share of time high) from lowest to highest and weighted by registers, and the gates' own power in mW; 5509 of 6953 registers (79.2%) are behind a gate

.. list-table::
   :header-rows: 1

   * - gate
     - gates
     - registers
     - enable duty
     - weighted duty
     - power
   * - u_core.u_bank_*.entry[*].u_clock_gate.u_cell
     - 32
     - 1824
     - 0.000 to 0.048
     - 0.014
     - 0.060
   * - u_core.u_centroid_unit.u_close_gate.u_cell
     - 1
     - 107
     - 0.108 to 0.108
     - 0.108
     - 0.003
   * - u_core.u_centroid_unit.u_load_gate.u_cell
     - 1
     - 93
     - 0.108 to 0.108
     - 0.108
     - 0.003
   * - u_core.u_centroid_unit.u_rec_gate.u_cell
     - 1
     - 64
     - 0.108 to 0.108
     - 0.108
     - 0.003
   * - u_core.u_cluster_engine.u_decision_gate.u_cell
     - 1
     - 20
     - 0.436 to 0.436
     - 0.436
     - 0.006
   * - u_core.u_cluster_engine.u_e2_gate.u_cell
     - 1
     - 58
     - 0.500 to 0.500
     - 0.500
     - 0.008
   * - u_core.u_cluster_engine.u_e3_gate.u_cell
     - 1
     - 90
     - 0.500 to 0.500
     - 0.500
     - 0.007
   * - u_core.u_cluster_engine.u_probe_gate.u_cell
     - 1
     - 49
     - 0.435 to 0.435
     - 0.435
     - 0.007
   * - u_core.u_cluster_engine.u_read_data_gate.u_cell
     - 1
     - 115
     - 0.434 to 0.434
     - 0.434
     - 0.006
   * - u_core.u_cluster_engine.u_release_gate.u_cell
     - 1
     - 49
     - 0.435 to 0.435
     - 0.435
     - 0.006
   * - u_core.u_cluster_engine.u_write_gate.u_cell
     - 1
     - 134
     - 0.435 to 0.435
     - 0.435
     - 0.006
   * - u_core.u_csr_block.g_counter[*].g_split.u_upper_gate.u_cell
     - 1
     - 24
     - 0.002 to 0.002
     - 0.002
     - 0.002
   * - u_core.u_csr_block.g_counter[*].u_clock_gate.u_cell
     - 14
     - 424
     - 0.000 to 0.435
     - 0.024
     - 0.030
   * - u_core.u_csr_block.u_access_gate.u_cell
     - 1
     - 63
     - 0.000 to 0.000
     - 0.000
     - 0.002
   * - u_core.u_link_fifo.g_word[*].u_clock_gate.u_cell
     - 8
     - 448
     - 0.062 to 0.063
     - 0.062
     - 0.017
   * - u_core.u_link_fifo.u_read_hit_gate.u_cell
     - 1
     - 48
     - 0.435 to 0.435
     - 0.435
     - 0.007
   * - u_core.u_mbist.u_dual_capture_gate.u_cell
     - 1
     - 192
     - 0.000 to 0.000
     - 0.000
     - 0.002
   * - u_core.u_mbist.u_single_capture_gate.u_cell
     - 1
     - 128
     - 0.000 to 0.000
     - 0.000
     - 0.002
   * - u_core.u_out_queue.u_count_gate.u_cell
     - 1
     - 10
     - 0.203 to 0.203
     - 0.203
     - 0.003
   * - u_core.u_out_queue.u_prefetch_gate.u_cell
     - 1
     - 64
     - 0.108 to 0.108
     - 0.108
     - 0.003
   * - u_core.u_out_queue.u_read_gate.u_cell
     - 1
     - 9
     - 0.108 to 0.108
     - 0.108
     - 0.003
   * - u_core.u_out_queue.u_write_gate.u_cell
     - 1
     - 9
     - 0.108 to 0.108
     - 0.108
     - 0.003
   * - u_core.u_table_manager.handoff[*].u_clock_gate.u_cell
     - 3
     - 321
     - 0.004 to 0.108
     - 0.044
     - 0.006
   * - u_core.u_table_manager.u_scan_gate.u_cell
     - 1
     - 54
     - 0.000 to 0.000
     - 0.000
     - 0.002
   * - u_core.u_time_sorter.bucket[*].u_clock_gate.u_cell
     - 32
     - 736
     - 0.012 to 0.018
     - 0.014
     - 0.060
   * - u_core.u_time_sorter.entry[*].u_clock_gate.u_cell
     - 4
     - 196
     - 0.109 to 0.109
     - 0.109
     - 0.011
   * - u_core.u_time_sorter.tag[*].u_clock_gate.u_cell
     - 2
     - 32
     - 0.007 to 0.007
     - 0.007
     - 0.004
   * - u_core.u_time_sorter.u_head_gate.u_cell
     - 1
     - 48
     - 0.435 to 0.435
     - 0.435
     - 0.007
   * - u_core.u_time_sorter.u_readout_gate.u_cell
     - 1
     - 11
     - 0.014 to 0.014
     - 0.014
     - 0.002
   * - u_core.u_time_sorter.u_second_gate.u_cell
     - 1
     - 48
     - 0.000 to 0.000
     - 0.000
     - 0.002
   * - u_core.u_time_sorter.u_write_gate.u_cell
     - 1
     - 41
     - 0.435 to 0.435
     - 0.435
     - 0.007

The 20 core nets of most switching power (charged to the driver; the pads' own outputs are left out): loads, transitions per clk cycle, switching power in mW

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - cell
     - loads
     - transitions
     - switching
   * - clknet_leaf_1__1940_
     - clkbuf_leaf_1__1940_
     - sg13g2_buf_16
     - 6
     - 2.000
     - 0.046
   * - clknet_5_2_0__1940_
     - clkbuf_5_2_0__1940_
     - sg13g2_buf_16
     - 5
     - 2.000
     - 0.038
   * - clknet_2_0__f__1940_
     - clkbuf_2_0__f__1940_
     - sg13g2_buf_16
     - 4
     - 2.000
     - 0.036
   * - clknet_leaf_0__1940_
     - clkbuf_leaf_0__1940_
     - sg13g2_inv_16
     - 3
     - 2.000
     - 0.033
   * - clknet_leaf_44__1940_
     - clkbuf_leaf_44__1940_
     - sg13g2_buf_16
     - 7
     - 2.000
     - 0.031
   * - clknet_leaf_43__1940_
     - clkbuf_leaf_43__1940_
     - sg13g2_buf_8
     - 6
     - 2.000
     - 0.028
   * - clknet_5_1_0__1940_
     - clkbuf_5_1_0__1940_
     - sg13g2_buf_8
     - 6
     - 2.000
     - 0.026
   * - clknet_leaf_42__1940_
     - clkbuf_leaf_42__1940_
     - sg13g2_buf_16
     - 7
     - 2.000
     - 0.025
   * - clknet_leaf_33__1940_
     - clkbuf_leaf_33__1940_
     - sg13g2_buf_8
     - 5
     - 2.000
     - 0.022
   * - clknet_leaf_2__1940_
     - clkbuf_leaf_2__1940_
     - sg13g2_buf_16
     - 6
     - 2.000
     - 0.022
   * - u_core.u_time_sorter._0865_
     - u_core.u_time_sorter._3038_
     - sg13g2_and2_2
     - 3
     - 0.870
     - 0.022
   * - clknet_6_6__f__1940_
     - clkbuf_6_6__f__1940_
     - sg13g2_buf_8
     - 6
     - 2.000
     - 0.021
   * - clknet_3_2__f__1940_
     - clkbuf_3_2__f__1940_
     - sg13g2_buf_8
     - 3
     - 2.000
     - 0.020
   * - clknet_leaf_5__1940_
     - clkbuf_leaf_5__1940_
     - sg13g2_buf_16
     - 7
     - 2.000
     - 0.020
   * - clknet_6_11__f__1940_
     - clkbuf_6_11__f__1940_
     - sg13g2_buf_8
     - 4
     - 2.000
     - 0.019
   * - clknet_2_0__f_u_core_u_time_sorter__0036_
     - clkbuf_2_0__f_u_core_u_time_sorter__0036_
     - sg13g2_buf_16
     - 7
     - 0.870
     - 0.019
   * - clknet_6_10__f__1940_
     - clkbuf_6_10__f__1940_
     - sg13g2_buf_8
     - 7
     - 2.000
     - 0.016
   * - net10123
     - load_slew10123
     - sg13g2_buf_2
     - 1
     - 1.000
     - 0.015
   * - clknet_leaf_7__1940_
     - clkbuf_leaf_7__1940_
     - sg13g2_buf_16
     - 6
     - 2.000
     - 0.015
   * - clknet_3_1__f_u_core_u_cluster_engine__0007_
     - clkbuf_3_1__f_u_core_u_cluster_engine__0007_
     - sg13g2_inv_8
     - 7
     - 0.870
     - 0.015

Cells of the final layout by class, with their power in mW

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - power
   * - clock tree buffers
     - 1688
     - 4.883
   * - hold cells
     - 440
     - 0.158
   * - repair buffers, slew
     - 1116
     - 0.822
   * - repair buffers, capacitance
     - 1106
     - 0.043
   * - repair buffers, fanout
     - 940
     - 0.457
   * - repair buffers, timing
     - 1858
     - 0.484
   * - antenna diodes
     - 3
     - 0.000
   * - SRAM clock buffers
     - 10
     - 0.094
   * - spare cells
     - 1080
     - 0.355
   * - fill cells
     - 65722
     - 0.000

Placement repair buffers (slew, capacitance and fanout) by the kind of net that they serve, with their power in mW

.. list-table::
   :header-rows: 1

   * - kind
     - buffers
     - power
   * - scan enable tree
     - 969
     - 0.000
   * - high-fanout nets inside one unit
     - 819
     - 0.482
   * - broadcasts into the banks
     - 657
     - 0.547
   * - SRAM buses
     - 535
     - 0.274
   * - BIST
     - 88
     - 0.000
   * - other nets between units
     - 55
     - 0.020
   * - reset trees
     - 39
     - 0.000

The 20 source nets with the most placement repair buffers

.. list-table::
   :header-rows: 1

   * - net
     - buffers
   * - _1971_ (u_pad_scan_en.u_cell p2c)
     - 950
   * - ? (no driver in the DEF)
     - 260
   * - u_core.u_csr_block._0064_ (u_core.u_csr_block._2237_ Y)
     - 69
   * - u_core.u_cluster_engine._0427_ (u_core.u_cluster_engine._2736_ Y)
     - 55
   * - _1492_ (u_core.u_meta_ram.u_macro A_DOUT[0])
     - 51
   * - u_core.u_cluster_engine._0074_ (u_core.u_cluster_engine._2349_ Y)
     - 38
   * - u_core.datapath_reset (u_core.datapath_reset$_SDFF_PP1_ Q)
     - 36
   * - u_core.u_mbist._0003_ (u_core.u_mbist._1148_ Y)
     - 36
   * - u_core.u_mbist.check_port_a (u_core.u_mbist.check_port_a$_DFF_P_ Q)
     - 35
   * - u_core.u_table_manager._1546_ (u_core.u_table_manager._4071_ Y)
     - 29
   * - _2098_ (_2719_ Y)
     - 28
   * - _1408_ (u_core.u_cluster_engine.e2_alloc$_SDFF_PP0_ Q)
     - 19
   * - u_core.u_cluster_engine._0063_ (u_core.u_cluster_engine._2335_ Y)
     - 18
   * - u_core.u_bank_3._1202_ (u_core.u_bank_3._3811_ Y)
     - 17
   * - u_core.u_table_manager._1555_ (u_core.u_table_manager._4080_ Y)
     - 17
   * - _1812_ (u_core.u_sorter_ram_2.u_macro A_DOUT[0])
     - 17
   * - u_core.u_bank_3._1251_ (u_core.u_bank_3._3860_ Y)
     - 16
   * - _2551_ (_2828_ Y)
     - 16
   * - _1988_ (_2703_ Y)
     - 15
   * - u_core.u_cluster_engine._0055_ (u_core.u_cluster_engine._2325_ Y)
     - 14

Clock tree: 1699 cells (758 sg13g2_inv_4, 326 sg13g2_inv_8, 256 sg13g2_buf_4, 175 sg13g2_inv_2, 82 sg13g2_buf_8, 43 sg13g2_inv_1, 24 sg13g2_buf_1, 12 sg13g2_buf_2, 12 sg13g2_inv_16, 11 sg13g2_buf_16); 1194 leaf cells drive 7076 sinks, 5.93 a leaf

.. list-table::
   :header-rows: 1

   * - loads on the cell's output
     - cells
   * - 1
     - 168
   * - 2
     - 120
   * - 3
     - 156
   * - 4
     - 207
   * - 5
     - 232
   * - 6
     - 218
   * - 7
     - 277
   * - 8
     - 321

Leakage at the slow corner (1.08 V, 125 C), in mW

.. list-table::
   :header-rows: 1

   * - group
     - leakage
   * - SRAMs
     - 0.0121
   * - clock network
     - 0.0035
   * - combinational logic
     - 0.0139
   * - pads
     - 0.0003
   * - registers
     - 0.0217
   * - total
     - 0.0514

