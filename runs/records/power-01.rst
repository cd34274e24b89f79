power-01: where release 1.1's power goes
=========================================

The breakdown of release 1.1's final layout, at the typical corner over the sign-off's peak
window of the workload run (25,981 to 72,078 ns), with that run's pin activity, and at the
slow corner for leakage. The layout and the sign-off results are those of run
:doc:`full-11`, which built commit 7ff1f14 with ``make signoff`` in a clean checkout of its
own; its final DEF is byte for byte run full-10's.

Commands
--------

On full-11's build (``B`` is its ``build/``)::

    make power-breakdown POWER_SIGNOFF=$B/signoff/hakodate_clu-eco POWER_DEF=$B/eco/flow/final/hakodate_clu.def

``scripts/power_table.tcl`` reads the final DEF, the sign-off's typical (then slow) SPEF and
the sign-off's table of pin activity, and writes every instance's internal, switching and
leakage power from OpenROAD's timer, as the sign-off's power run computes it; a second pass
gives each register's internal power with only its clock pin switching.
``scripts/power_breakdown.py`` makes the tables below from those figures, the DEF's
connectivity and the activity table. The timer inside the layout tool gave 67.12 mW for the
same inputs, 7.9 mW below the sign-off, all of it in the registers' internal power, so the
breakdown uses OpenROAD's timer, whose total is within 0.4% of the sign-off's.

The sign-off's own figures (run full-11, release 1.1's configuration)::

    power_mw 75.035   internal 36.930   switching 38.094   leakage 0.011
    clock 7.490   sequential 19.623   combinational 5.654   macro 10.190   pad 32.078
    workload_ns 46097   workload_energy_nj 3458.9

This breakdown totals 74.746 mW, 0.289 mW (0.4%) under the sign-off; the difference is spread
over the registers' internal power (0.11 mW) and the small buffers' switching (0.13 mW). The
sign-off's run reads a port constraint file and a copy of the 1P SRAM's Liberty of its own.

The core's power, all but the pads, is 75.035 - 32.078 = 42.957 mW by the sign-off's figures,
so release 1.2's goal on ``power_mw`` is 32.078 + 0.85 x 42.957 = 68.591 mW, which
``signoff/hakodate_clu.toml`` now carries.

What the tables show
--------------------

- **Registers' clock pins: 15.8 mW, 37% of the core.** An ungated register's clock pin costs
  about 2.4 uW. 3,256 of the 6,945 registers (47%) sit behind a clock gate: the cluster
  banks' entries (weighted enable duty 0.014), the time sorter's buckets, entries and tags,
  and the BIST capture registers. The cluster engine (533 registers, 2.17 mW of clock-pin
  power), the CSR block (518, 2.50 mW), the link FIFO (554, 2.04 mW), the table manager (392,
  1.66 mW), the centroid unit (326, 1.33 mW), the output queue (98, 0.41 mW) and the links
  (147, 0.56 mW) have none; most of their registers hold their value through the window
  (486 of the CSR block's 518 never change).
- **The clock tree's cells: 7.35 mW**, 4.81 mW of it switching, which the sinks' pins and the
  tree's wire set. The tree's power follows the sinks that it clocks, not its cell count:
  below a closed gate it is quiet.
- **The two 64x64 SRAMs: 8.45 mW**, 20% of the core. Their enable is high in 88% of the
  cycles, read and write phases alternating: about two accesses for each hit (0.435 hits a
  cycle). The six 512x32 SRAMs take 1.75 mW together, with 0.108 accesses a cycle per port.
- **Combinational logic 5.49 mW** and the registers' data side 3.69 mW.
- **Flow cells.** Placement's slew, capacitance and fanout buffers take 1.97 mW, the timing
  repair buffers 1.02 mW and the hold cells 0.14 mW. The 935 buffers of the scan enable tree
  and the 109 on BIST nets draw no dynamic power in the workload.
- **Leakage** is 0.011 mW at typical and 0.052 mW at slow (1.08 V, 125 C): nothing to gain there.

Why the clock tree has 2,760 cells
----------------------------------

The fanout limit of 8 needs about 1,000 cells for 6,946 sinks (869 leaves, then 109, 14, 2
and 1). The tree has 2,760: its 2,106 leaf cells drive 7,025 sinks, 3.3 a leaf, and 1,076 of
its cells drive one or two loads (inverter pairs and short chains). The cause is the leaf
cluster's diameter of 60 um in ``flow/config.mk``: with the registers spread among the logic
at the placement's density, few 60 um clusters hold eight sinks. The clock tree stage alone,
run again on full-11's placed database with only the diameter changed
(``make cts CTS_CLUSTER_DIAMETER=D`` on a copy of its ``build/flow``)::

    diameter   tree cells   leaf nets   levels   wire (um)   hold cells   setup slack after repair
     60 um       2,756        2,074       13      239,955       357           +0.992 ns
    120 um       2,192        1,652       12      235,884       317           +0.974 ns
    200 um       1,440        1,038       11      217,931       355           +0.917 ns

At 200 um the tree halves, with the latency 0.17 ns shorter and the same hold cost. Its
power, estimated at that stage with the workload's activity, is 7.75 mW against 7.80 mW at
60 um: larger cells (inv_4 and buf_4 for inv_1 and inv_2) do the same work. So the tree's
cell count is an area and cell-count lever, not a power one. The inverters in the tree's cell
list stay: ``flow/config.mk`` records that with buffers alone every clk sink came 0.3 to 0.4 ns
later, which cost hold cells through the derates on branches apart. The 114 clock gates each
start a subtree of their own, whose leaves round up to their registers (57 per bank entry,
23 per sorter bucket).

Tables
------

Generated by ``make power-breakdown`` (``scripts/power_breakdown.py``) on full-11's build.

Power by group, typical corner, in mW (the sign-off's power_mw: 75.035)

.. list-table::
   :header-rows: 1

   * - group
     - internal
     - switching
     - leakage
     - total
     - share
   * - clock: tree cells and clock muxes
     - 2.542
     - 4.805
     - 0.000
     - 7.347
     - 9.8%
   * - clock: clock gates
     - 0.150
     - 0.002
     - 0.000
     - 0.153
     - 0.2%
   * - clock: register clock pins
     - 15.822
     - 0.000
     - 0.000
     - 15.822
     - 21.2%
   * - registers, but their clock pins
     - 3.019
     - 0.668
     - 0.005
     - 3.692
     - 4.9%
   * - combinational logic
     - 1.237
     - 4.252
     - 0.004
     - 5.493
     - 7.3%
   * - pads
     - 3.877
     - 28.202
     - 0.000
     - 32.079
     - 42.9%
   * - SRAM meta_ram
     - 4.187
     - 0.000
     - 0.000
     - 4.187
     - 5.6%
   * - SRAM queue_ram_0
     - 0.253
     - 0.000
     - 0.000
     - 0.254
     - 0.3%
   * - SRAM queue_ram_1
     - 0.248
     - 0.000
     - 0.000
     - 0.248
     - 0.3%
   * - SRAM sorter_ram_0
     - 0.301
     - 0.000
     - 0.000
     - 0.301
     - 0.4%
   * - SRAM sorter_ram_1
     - 0.301
     - 0.000
     - 0.000
     - 0.301
     - 0.4%
   * - SRAM sorter_ram_2
     - 0.301
     - 0.000
     - 0.000
     - 0.301
     - 0.4%
   * - SRAM sorter_ram_3
     - 0.301
     - 0.000
     - 0.000
     - 0.301
     - 0.4%
   * - SRAM sums_ram
     - 4.267
     - 0.000
     - 0.000
     - 4.267
     - 5.7%
   * - core (all but the pads)
     - 
     - 
     - 
     - 42.667
     - 57.1%
   * - total
     - 36.805
     - 37.929
     - 0.011
     - 74.746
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
     - 32.079
     - 0.041
     - 32.121
     - 0
     - 0.000
     - 43.0%
   * - cluster_engine
     - 3.611
     - 1.951
     - 5.561
     - 533
     - 2.170
     - 7.4%
   * - sums_ram
     - 4.267
     - 0.101
     - 4.368
     - 0
     - 0.000
     - 5.8%
   * - meta_ram
     - 4.187
     - 0.074
     - 4.261
     - 0
     - 0.000
     - 5.7%
   * - link_fifo
     - 2.382
     - 1.128
     - 3.511
     - 554
     - 2.037
     - 4.7%
   * - time_sorter
     - 2.406
     - 1.082
     - 3.487
     - 1362
     - 1.303
     - 4.7%
   * - csr_block
     - 2.524
     - 0.773
     - 3.298
     - 518
     - 2.504
     - 4.4%
   * - table_manager
     - 1.969
     - 0.870
     - 2.839
     - 392
     - 1.661
     - 3.8%
   * - centroid_unit
     - 1.778
     - 0.614
     - 2.392
     - 326
     - 1.334
     - 3.2%
   * - bank_1
     - 1.332
     - 0.601
     - 1.932
     - 632
     - 0.816
     - 2.6%
   * - bank_3
     - 1.332
     - 0.591
     - 1.923
     - 632
     - 0.816
     - 2.6%
   * - bank_0
     - 1.323
     - 0.600
     - 1.922
     - 632
     - 0.817
     - 2.6%
   * - bank_2
     - 1.321
     - 0.579
     - 1.901
     - 632
     - 0.816
     - 2.5%
   * - link_rx
     - 0.480
     - 0.271
     - 0.751
     - 78
     - 0.271
     - 1.0%
   * - out_queue
     - 0.465
     - 0.208
     - 0.673
     - 98
     - 0.406
     - 0.9%
   * - link_tx
     - 0.489
     - 0.173
     - 0.662
     - 69
     - 0.291
     - 0.9%
   * - spare cells
     - 0.000
     - 0.509
     - 0.509
     - 0
     - 0.320
     - 0.7%
   * - sorter_ram_2
     - 0.301
     - 0.102
     - 0.403
     - 0
     - 0.000
     - 0.5%
   * - sorter_ram_3
     - 0.301
     - 0.073
     - 0.375
     - 0
     - 0.000
     - 0.5%
   * - sorter_ram_1
     - 0.301
     - 0.070
     - 0.372
     - 0
     - 0.000
     - 0.5%
   * - sorter_ram_0
     - 0.301
     - 0.068
     - 0.369
     - 0
     - 0.000
     - 0.5%
   * - mbist
     - 0.247
     - 0.122
     - 0.369
     - 367
     - 0.231
     - 0.5%
   * - queue_ram_0
     - 0.254
     - 0.046
     - 0.300
     - 0
     - 0.000
     - 0.4%
   * - queue_ram_1
     - 0.248
     - 0.041
     - 0.289
     - 0
     - 0.000
     - 0.4%
   * - spi_target
     - 0.004
     - 0.059
     - 0.063
     - 49
     - 0.000
     - 0.1%
   * - rx_clock_mux
     - 0.004
     - 0.034
     - 0.038
     - 0
     - 0.000
     - 0.1%
   * - spi_clock_mux
     - 0.000
     - 0.019
     - 0.019
     - 0
     - 0.000
     - 0.0%
   * - core_reset_sync
     - 0.010
     - 0.003
     - 0.013
     - 2
     - 0.010
     - 0.0%
   * - rx_reset_sync
     - 0.009
     - 0.003
     - 0.012
     - 2
     - 0.009
     - 0.0%
   * - link_reset$_SDFF_PP1_
     - 0.005
     - 0.003
     - 0.008
     - 1
     - 0.005
     - 0.0%
   * - datapath_reset$_SDFF_PP1_
     - 0.005
     - 0.001
     - 0.006
     - 1
     - 0.005
     - 0.0%
   * - top
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
     - 0.0%
   * - total
     - 63.935
     - 10.811
     - 74.746
     - 6880
     - 15.822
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
     - 0.879
     - 0.500
     - 0.500
     - 4.187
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
     - 0.879
     - 0.500
     - 0.500
     - 4.267

Clock gates by kind: gates, registers behind them, the enables' duty (share of time high) from lowest to highest and weighted by registers, and the gates' own power in mW; 3256 of 6945 registers (46.9%) are behind a gate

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
   * - u_core.u_time_sorter.bucket[*].u_clock_gate.u_cell
     - 32
     - 736
     - 0.012 to 0.018
     - 0.014
     - 0.059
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
     - 0.006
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
     - 0.006

The 20 core nets of most switching power (charged to the driver; the pads' own outputs are left out): loads, transitions per clk cycle, switching power in mW

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - cell
     - loads
     - transitions
     - switching
   * - clknet_4_2__f__1940_
     - clkbuf_4_2__f__1940_
     - sg13g2_buf_16
     - 4
     - 2.000
     - 0.052
   * - clknet_3_0__f__1940_
     - clkbuf_3_0__f__1940_
     - sg13g2_buf_16
     - 5
     - 2.000
     - 0.040
   * - clknet_2_0_0__1945_
     - clkbuf_2_0_0__1945_
     - sg13g2_inv_16
     - 3
     - 1.739
     - 0.037
   * - clknet_leaf_18__1940_
     - clkbuf_leaf_18__1940_
     - sg13g2_buf_16
     - 6
     - 2.000
     - 0.034
   * - clknet_leaf_6__1940_
     - clkbuf_leaf_6__1940_
     - sg13g2_buf_16
     - 4
     - 2.000
     - 0.033
   * - clknet_3_2_0__1940_
     - clkbuf_3_2_0__1940_
     - sg13g2_buf_16
     - 5
     - 2.000
     - 0.033
   * - clknet_6_5_0__1940_
     - clkbuf_6_5_0__1940_
     - sg13g2_buf_8
     - 6
     - 2.000
     - 0.032
   * - clknet_7_50_0__1940_
     - clkbuf_7_50_0__1940_
     - sg13g2_buf_16
     - 5
     - 2.000
     - 0.029
   * - clknet_3_1__f__1940_
     - clkbuf_3_1__f__1940_
     - sg13g2_buf_16
     - 4
     - 2.000
     - 0.029
   * - clknet_leaf_22__1940_
     - clkbuf_leaf_22__1940_
     - sg13g2_buf_16
     - 7
     - 2.000
     - 0.029
   * - clknet_leaf_3__1940_
     - clkbuf_leaf_3__1940_
     - sg13g2_buf_16
     - 4
     - 2.000
     - 0.027
   * - clock_sram_net_5
     - clock_sram_5
     - sg13g2_buf_4
     - 4
     - 2.000
     - 0.026
   * - clknet_2_0_0__1940_
     - clkbuf_2_0_0__1940_
     - sg13g2_inv_16
     - 3
     - 2.000
     - 0.025
   * - clknet_5_1_0__1940_
     - clkbuf_5_1_0__1940_
     - sg13g2_buf_16
     - 4
     - 2.000
     - 0.023
   * - clknet_3_1_0__1945_
     - clkbuf_3_1_0__1945_
     - sg13g2_inv_8
     - 4
     - 1.739
     - 0.022
   * - clknet_8_39__f__1940_
     - clkbuf_8_39__f__1940_
     - sg13g2_buf_8
     - 5
     - 2.000
     - 0.020
   * - clknet_0__1940_
     - clkbuf_0__1940_
     - sg13g2_inv_8
     - 1
     - 2.000
     - 0.019
   * - clknet_0__1945_
     - clkbuf_0__1945_
     - sg13g2_buf_8
     - 1
     - 1.739
     - 0.019
   * - clknet_6_6_0__1940_
     - clkbuf_6_6_0__1940_
     - sg13g2_buf_8
     - 7
     - 2.000
     - 0.019
   * - clknet_6_9_0__1940_
     - clkbuf_6_9_0__1940_
     - sg13g2_buf_8
     - 5
     - 2.000
     - 0.019

Cells of the final layout by class, with their power in mW

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - power
   * - clock tree buffers
     - 2760
     - 7.213
   * - hold cells
     - 718
     - 0.144
   * - repair buffers, slew
     - 1392
     - 1.377
   * - repair buffers, capacitance
     - 1134
     - 0.078
   * - repair buffers, fanout
     - 995
     - 0.516
   * - repair buffers, timing
     - 2182
     - 1.015
   * - antenna diodes
     - 6
     - 0.000
   * - SRAM clock buffers
     - 12
     - 0.122
   * - spare cells
     - 975
     - 0.320
   * - fill cells
     - 65815
     - 0.000

Placement repair buffers (slew, capacitance and fanout) by the kind of net that they serve, with their power in mW

.. list-table::
   :header-rows: 1

   * - kind
     - buffers
     - power
   * - high-fanout nets inside one unit
     - 1284
     - 1.215
   * - scan enable tree
     - 935
     - 0.000
   * - SRAM buses
     - 605
     - 0.343
   * - broadcasts into the banks
     - 532
     - 0.365
   * - BIST
     - 109
     - 0.000
   * - other nets between units
     - 51
     - 0.048
   * - reset trees
     - 5
     - 0.000

The 20 source nets with the most placement repair buffers

.. list-table::
   :header-rows: 1

   * - net
     - buffers
   * - _1972_ (u_pad_scan_en.u_cell p2c)
     - 935
   * - ? (no driver in the DEF)
     - 150
   * - u_core.u_csr_block._0010_ (u_core.u_csr_block._2060_ X)
     - 70
   * - u_core.u_mbist._0011_ (u_core.u_mbist._1146_ Y)
     - 64
   * - _2019_ (_2748_ Y)
     - 56
   * - _1492_ (u_core.u_meta_ram.u_macro A_DOUT[0])
     - 53
   * - _1428_ (u_core.u_sums_ram.u_macro A_DOUT[0])
     - 45
   * - u_core.u_mbist.check_port_a (u_core.u_mbist.check_port_a$_DFF_P_ Q)
     - 40
   * - u_core.u_mbist._0356_ (u_core.u_mbist._1511_ Y)
     - 39
   * - u_core.u_cluster_engine._0031_ (u_core.u_cluster_engine._3388_ Y)
     - 38
   * - u_core.u_table_manager._0318_ (u_core.u_table_manager._3082_ Y)
     - 36
   * - u_core.u_table_manager._1456_ (u_core.u_table_manager._4228_ X)
     - 29
   * - u_core.u_centroid_unit._0012_ (u_core.u_centroid_unit._1454_ Y)
     - 26
   * - u_core.u_cluster_engine._0729_ (u_core.u_cluster_engine._4166_ Y)
     - 25
   * - u_core.u_bank_3._1678_ (u_core.u_bank_3._4331_ Y)
     - 22
   * - u_core.u_cluster_engine._0728_ (u_core.u_cluster_engine._4165_ Y)
     - 22
   * - u_core.u_mbist.compare_expect (u_core.u_mbist.compare_expect$_DFF_P_ Q)
     - 21
   * - u_core.u_table_manager._1445_ (u_core.u_table_manager._4217_ Y)
     - 18
   * - u_core.u_table_manager._0314_ (u_core.u_table_manager._3078_ X)
     - 18
   * - u_core.u_cluster_engine.e3_alloc (u_core.u_cluster_engine.e3_alloc$_SDFF_PP0_ Q)
     - 18

Clock tree: 2773 cells (867 sg13g2_inv_1, 688 sg13g2_inv_2, 607 sg13g2_buf_2, 269 sg13g2_inv_4, 187 sg13g2_buf_1, 50 sg13g2_inv_8, 48 sg13g2_buf_8, 36 sg13g2_buf_4, 13 sg13g2_buf_16, 8 sg13g2_inv_16); 2106 leaf cells drive 7025 sinks, 3.34 a leaf

.. list-table::
   :header-rows: 1

   * - loads on the cell's output
     - cells
   * - 1
     - 293
   * - 2
     - 783
   * - 3
     - 481
   * - 4
     - 358
   * - 5
     - 326
   * - 6
     - 364
   * - 7
     - 147
   * - 8
     - 21

Leakage at the slow corner (1.08 V, 125 C), in mW

.. list-table::
   :header-rows: 1

   * - group
     - leakage
   * - SRAMs
     - 0.0121
   * - clock network
     - 0.0025
   * - combinational logic
     - 0.0152
   * - pads
     - 0.0003
   * - registers
     - 0.0216
   * - total
     - 0.0516

