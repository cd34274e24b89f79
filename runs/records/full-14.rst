full-14: release 1.2 with the forced close in the hit's slot and the capture mode
=====================================================================================

Three faults were found in release 1.2 ahead of its sign-off (review rows RV-35 to RV-37).
With every bank full, a forced close stalled cluster issue for about 11 clk cycles while the
table manager scanned the bank for its oldest entry and the hit was tried again. The scan
capture cycle was timed in no mode. ``make signoff`` ignored the sign-off command's status.
This record covers the change and its first layouts, and run full-14, ``make signoff`` in a
fresh clone of 0402c4c beside the lock, with an empty ``build/`` and an empty HOME, on ten
cores shared with the kit deck, from 01:31 to 02:25 UTC (54 minutes).

The full-bank bench run
-----------------------

The new bench run ``full_bank`` sends four-hit clusters with every bank full. Its first
phase is a saturated burst after a commanded flush (WINDOW 255, delay 28, 1,740 hits, 403
forced closes), its second a stream at the link's full rate (WINDOW 200, delay 3, 10,000 hits,
2,468 forced closes), and its third makes the forced close's victim show in the records. On
the RTL with the scan (6a95b3d)::

    full bank burst: 808 hits in 4040 clk cycles between records 100 and 302
    FIGURE full_bank_cycles_per_hit 5.000
    full bank stream: fifo_lost rose by 110 and window_overflow_drops by 4004
    FIGURE full_bank_lost_hits 4341
    BENCH FAIL

Each bank now keeps the age order of its entries' last times, one flop per pair, updated with
every write, so the oldest entry is known when the hit is decided, and the forced close takes
the hit's own read slot. The scan, the full request and the hit's retry are gone. On the
mended RTL::

    full bank burst: 808 hits in 1616 clk cycles between records 100 and 302
    FIGURE full_bank_cycles_per_hit 2.000
    full bank stream: fifo_lost rose by 0 and window_overflow_drops by 0
    FIGURE full_bank_lost_hits 0
    BENCH PASS

A four-hit record takes 8 clk on the output link, so the burst's figure cannot read below
2.000.

First layout
------------

The first version (7e6834b) compared the written time with the eight last times in the write
cycle, on the entry update path. A working build of it reached the routed ECO::

    repair_timing at global routing: worst path e2_write to u_bank_2.entry[1].stored_time[13], -0.462 ns
    func_before slow: setup -0.815 ns, hold 0.187 ns
    func repair touched 1757 nets
    func_after slow: setup 0.202 ns, hold 0.184 ns

The compare now runs in the read cycle ahead of the write, while the last times stand still,
and its result is registered (0b91559). At global routing the worst setup was then -0.249 ns
before repair and +0.495 ns after it, and the routed ECO touched 462 nets.

Sign-off
--------

::

    PASS  slack        72 of 72 items passed, 353 s
    PASS  crossings    13 of 13 items passed, 368 s
    OPEN  routing      5 of 6 items passed, 376 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, ... [open: tool: ...]
    PASS  bench        17 of 17 items passed, 384 s
    PASS  power        5 of 5 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 607 s
    PASS  drc          3 of 3 items passed, 1935 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... bench_cycles_per_hit=2 bench_lost_hits=0 ... bench_full_bank_cycles_per_hit=2
             bench_full_bank_lost_hits=0 synth_cells=33642 ... cell_area_um2=7.8289e+05
             power_mw=64.531 period_ns=8.695 setup_slack_ns=0.097641 hold_slack_ns=0.084609 ...
    SIGNOFF OPEN hakodate_clu (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed. The routing ``tool:`` row was tried again and found the same 52
bond-pad ports. The goals group holds the two new full-bank goals and passes them.

.. list-table:: Worst slack by mode, sign-off parasitics, in ns
   :header-rows: 1

   * - Mode
     - Setup at slow
     - Setup at fast
     - Hold at slow
     - Hold at fast
   * - func, bist
     - +0.098
     - +3.448
     - +0.274
     - +0.085
   * - shift
     - +3.477
     - +4.174
     - +0.274
     - +0.085
   * - capture
     - +3.477
     - +4.174
     - +0.274
     - +0.085

The worst setup path runs from ``e2_write_addr[1]`` through the bank's entry mux to the
registered compare (``u_bank_0.operand_at_or_before[1]``). The entry mux serves the merge
partner in the read cycle and the write target in the write cycle, and the compare takes it
only with merge_select, which is low in the write cycle, so the path is not sensitized in
operation. It is timed as it stands. The capture mode's worst hold is the functional one at
the SRAM data inputs. Its new paths, the former crossings and the tester's inputs, were
repaired in the routed ECO, where capture hold went from -1.362 ns (slow) and -0.676 ns (fast)
to +0.230 and +0.108 ns with 219 nets touched.

Mutants: 27 of 30 and 17 of 20 caught. Survivors 15, 20, 94, 107 and 109 are release 1.2's
15, 20, 94, 108 and release 1.1's 107 (the same changes, argued in the review table). Survivor
29 is new: bit 0 of entry 6's last time inverted in bank 3's compare with the written time, so
the age order is wrong only for times equal or one tick apart. The case of a hit waiting
behind a forced close, which had caught the mutant that loads rt from allocations and waiting
hits, no longer waits; the cluster run's new case ``lapse by joins`` catches it (mutant 106).

Own scripts
-----------

``make`` ended with exit 2. ``make clear-noise-log`` failed, as listed in signoff/pending, and
``make model-jump`` stopped at once because the protocol checker was not installed on this
machine. It was installed and ``make model-jump`` was run again on the same build: the old rule
steps back at 3 buckets with a delay of 2, the rule does not.

- check-em: worst a Metal1 rail at 46.0% of its derated limit; Metal5 straps 8.5%, TopMetal1
  5.9%, TopMetal2 9.9%, ring 5.1%, pad connections 3.0%, Via1 to Via4 4.7%, TopVia1 8.8%,
  TopVia2 15.0%.
- ir-report at 64.53 mW: VDD 0.475% (5.70 mV), VSS 0.393% (4.71 mV), limit 1.6%.
- check-clock-trunk: 3 trunk nets at 0.400 um or more over 6,478 sinks.
- check-port-skew at slow: rx 0.058 ns, tx 0.088 ns, SPI 0.496 ns (of 1.6 ns), SRAM pins
  0.440 ns at most (u_queue_ram_0); at fast: rx 0.018, tx 0.076, SPI 0.234 and SRAM pins 0.205
  ns at most.
- check-signal-layers, scan-sim (4 chains, 6,991 scan flops), xprop on RTL and netlist,
  clear-nets, check-ndr-spacing: pass.
- bist-final: all eight macros pass; 3 timing-check violations on 2 instances, all allowed:
  the scan data input of two bank flops, with SCE held low.
- utilization: 55.3% of the free core, 52.3% at placement, against the specification's 54%
  (listed in signoff/pending).
- jump-rule-old: the jump_margin case fails on the old rule.

Against run full-13
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - full-13 (41a283a)
     - full-14 (0402c4c)
   * - Cycles per hit, full banks
     - not measured (5.000 on the same RTL)
     - 2.000
   * - Hits lost at 50 Mhit/s, full banks
     - not measured (4,341 on the same RTL)
     - 0
   * - Synthesized cells (sign-off's count)
     - 30,282
     - 33,642
   * - Cell area
     - 0.736 mm2
     - 0.783 mm2
   * - Utilization of the free core
     - 52.0%
     - 55.3%
   * - Setup at slow, func
     - +0.638 ns
     - +0.098 ns
   * - Hold at slow and fast
     - +0.164 / +0.050 ns
     - +0.274 / +0.085 ns
   * - power_mw, typical corner
     - 63.091 mW
     - 64.531 mW
   * - Scan flops
     - 6,881
     - 6,991

By ``make power-breakdown`` on this build, the core draws 32.141 mW (full-13: 31.047 mW). The
four banks take 8.45 mW with their flow cells (7.74 mW), the combinational logic 5.05 mW
(4.21 mW), and the clock tree's cells 5.47 mW (4.99 mW). The goal, 68.591 mW, holds.

Kit DRC
-------

``make kit-drc`` runs on the GDS of the working build of 0b91559, which
``scripts/gds_same.py`` finds the same layout as full-14's (``same layout``). Its outcome is in full-15's
record.
