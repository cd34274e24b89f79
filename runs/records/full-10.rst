full-10: release 1.1, the jump rule mended by a metal-only change on release 1.0.3
===================================================================================

What changed from release 1.0.3
-------------------------------

Release 1.0.3 (run :doc:`full-09`) sets the new window's base to T - delay at a jump. With a
delay of 17 buckets or more the new window can start inside the drained buckets' times, and
released times then step back (review finding LF-6). Release 1.1 sets it to
T - min(delay, 31 - delay), which keeps release 1.0.3's behaviour up to a delay of 15 and
starts the new window after the last drained bucket above it (the specification's time
sorter section). The frozen RTL, bench and models are unchanged, so ``make`` still builds
release 1.0.3 exactly. The change to each is a patch in eco/, which ``make eco-src`` applies
to a copy in build/eco/src.

The rule
--------

Four rules were counted before the patch. The operand of the window base's subtractor is
the only thing that the chosen rule changes, so the path from the hit register to the
window base keeps its gates.

.. list-table::
   :header-rows: 1

   * - Rule at a jump
     - Gates
     - Levels
     - Cost to users
   * - R = T (no margin at a jump)
     - about 10 (NOR2 and inverters on the delay operand)
     - 1 to 2 from window_set
     - hits before the jump's hit are late at every delay
   * - R = T - min(delay, 31 - delay), taken
     - 10 spare cells: 4 mux2, 1 a21o, 1 NOR2, 4 inverters
     - 2 to 3 from window_set, none on the hit register's path
     - none up to a delay of 15; 31 - delay buckets of margin above it
   * - R = max(T - delay, R + N + 1)
     - about 80 to 100: a 16-bit adder and compare and 16 mux2, no adder or XOR among the spares
     - more than 6, after the existing offset subtractor
     - none
   * - R = T - min(delay, T - R - N - 1) (RV-23)
     - about 80, a second subtractor and a compare
     - more than 6, after the existing offset subtractor
     - none

With release 1.0.3's sign-off parasitics the hit register to window base path has 1.471 ns of
slack at slow, which a compare chain of more than six levels after the offset subtractor
would not leave.

The sorter model checks the rule (``make eco-model``). The fault needs a delay above half the
window, so with the model's 4 buckets and a delay of 2 neither rule steps back. Each size runs
the new rule and, put back by sed, the old one:

.. list-table::
   :header-rows: 1

   * - Buckets, delay
     - Old rule
     - New rule
   * - 3, 2
     - "released time went backwards"
     - no error, 4,018,368 states in 33 s
   * - 4, 3
     - "released time went backwards"
     - no error, 22,236,976 states in 215 s

The model's overflow test asked for an empty drain region, where the RTL tests only N > delay.
A jump could then be taken with N above the delay, which the RTL never does, so the patched
model follows the RTL there (RV-18).

A reviewer who had only the specification and the rule worked it through every delay from 0
to 31 and the cases of the review (RV-18 to RV-23). Six findings changed the specification's
wording, one is a weakness of release 1.0.3 that the change leaves (RV-22, delays of 30 and
31), and one is a rule that keeps more margin at a higher cost (RV-23).

The bench
---------

The new case ``jump_margin`` (eco/testbench.patch) runs delays of 20, 31, 16 and 15 with one
jump and 20 with two: a first hit at T0, the smallest jump, then a hit five buckets before T0,
or the two hits either side of the new window's start. It checks every record, that records
leave in bucket order, and all 14 counters. On release 1.0.3's RTL with the patched bench and
model it fails (``make eco-case-frozen``, 04:09 UTC)::

    ERROR 14804.8 ns: jump margin, delay 20, jumps 1, hit before the drained bucket: 2 records expected, 3 received, 0 missing, 1 unexpected
    ERROR 14804.8 ns: jump margin, delay 20, jumps 1, hit before the drained bucket: record 140280032010ffb8 (s0 x 80.0 y 80.0 charge 400 size 1 first 0x0ffb8) leaves after one of bucket 0x1000
    ERROR 35710.2 ns: jump margin, delay 20, jumps 1, hit before the drained bucket: counter late_drops is 0, expected 1

It passes on the patched RTL in the sign-off's bench and on the changed layout's netlist in its
gatesim group (below). One existing case changes outcome: the sorter run's FIFO overflow step
lost no hit under the new rule, so it now fills the held bucket first and fails if nothing is
lost (RV-24). Every other case passes unchanged on the patched RTL.

The change
----------

``flow/metal_eco.tcl`` reads release 1.0.3's final database, applies eco/metal_patch.tsv (46
pins on 26 nets, each checked to be on the net that the table names before it moves), destroys
the touched nets' wires and routes them again. It stops if a cell was added, moved, resized
or removed. The detailed router ended with 0 violations and inserted one antenna jumper.
The patched RTL was synthesized, and the base register's cone compared with release 1.0.3's
(``scripts/netlist_cones.py``): the difference is the delay operand of the window base's
subtractor, which takes release_delay on 16 pins (directly or through the inverters that the
comparison with N shares). The change drives those pins from the new operand:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Nets joined
   * - g14 a21o_0
     - window_set and delay[4]
     - window_set, net10397 (delay[4]), eco_delay_invert
   * - g14 inv_0, mux2_0
     - operand bit 0
     - _1338_ (delay[0]), eco_delay0_n, eco_base_delay0
   * - g11 inv_0, mux2_0
     - inverted operand bit 1
     - net13784 (inverted delay[1]), eco_delay1, eco_base_delay1_n
   * - g12 mux2_0
     - inverted operand bit 2
     - _0151_ (inverted delay[2]), _1340_ (delay[2]), eco_base_delay2_n
   * - g15 mux2_0, inv_0
     - operand bit 3 and its inverse
     - net10396 (delay[3]), _0149_, eco_base_delay3, eco_base_delay3_n
   * - g15 nor2_0, inv_1
     - operand bit 4 and its inverse
     - _0148_ (inverted delay[4]), window_set, eco_base_delay4, eco_base_delay4_n

The changed layout's netlist is equivalent to the patched RTL (``make eco-equivalence``, 10 s).
Release 1.0.3's final netlist against the same RTL does not pass (the checker gives no proof).

Layers
------

``make eco-layers`` compares every layer of release 1.0.3's GDS with release 1.1's
(``scripts/gds_layer_diff.py``, 57 layers)::

    layer   8/0   changed (42 shapes or instances)
    layer  10/0   changed (443 shapes or instances)
    layer  10/22  changed (261 shapes or instances)
    layer  19/0   changed (42 shapes or instances)
    layer  29/0   changed (159 shapes or instances)
    layer  30/0   changed (583 shapes or instances)
    layer  30/22  changed (1175 shapes or instances)
    layer  49/0   changed (138 shapes or instances)
    layer  50/0   changed (811 shapes or instances)
    layer  50/22  changed (6903 shapes or instances)
    layer  66/0   changed (259 shapes or instances)
    layer  67/0   changed (508 shapes or instances)
    layer  67/22  changed (5944 shapes or instances)
    pass: 13 of 57 layers changed: 8/0 10/0 10/22 19/0 29/0 30/0 30/22 49/0 50/0 50/22 66/0 67/0 67/22

Nine masks change: Metal1 to Metal5 and Via1 to Via4, with the metal fill of Metal2 to Metal5
(datatype 22), which the fill step redraws around the new wires. Every layer from the wells to
Cont, Metal1's fill and TopVia1 to TopMetal2 are the same. The frozen group of the sign-off
holds ports, pins, pin order, outline, base layers and the TopVia and TopMetal layers, and
counts 37 rerouted nets (the 26 reconnected and 11 neighbours that the router moved).

Timing of the changed paths
---------------------------

``make eco-paths`` on the sign-off's parasitics of the changed layout, functional mode:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow
     - Fast
   * - setup through the new nets (release_delay[4] to base_tag[15])
     - +1.989 ns
     - +5.924 ns
   * - hold through the new nets (window_set to base_tag[4])
     - +1.019 ns
     - +0.312 ns
   * - setup, hit register to window base (head_hit[4] to base_tag[15])
     - +1.471 ns
     - +5.736 ns
   * - hold, hit register to window base
     - +0.969 ns
     - +0.319 ns

No buffer was needed, so the first attempt stands.

The build
---------

``make signoff`` ran in a fresh clone of 1abb70b beside the lock, with an empty ``build/``
and an empty HOME, on ten cores, from 03:45 UTC. It was moved to 7cb0918 while release
1.0.3's fill ran, ahead of its sign-off step. The commits between add documents, checks and
make targets of release 1.1 and ``flow/eco_picture.tcl``; no input of a layout stage
changed, so release 1.0.3's part is the build of either commit.

Release 1.0.3's part took 100 minutes to the end of its own scripts: synthesis to the routed
ECO 6 minutes, the seal ring and fill 32 (beside other runs), the sign-off command 56. Its
final DEF is byte for byte full-09's. Its sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  bench        16 of 16 items passed, 204 s
    PASS  slack        57 of 57 items passed, 282 s
    PASS  gatesim      22 of 22 items passed, 562 s
    OPEN  routing      5 of 6 items passed, 636 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, ...
    PASS  lvs          24 of 24 items passed, 1743 s
    PASS  drc          3 of 3 items passed, 3384 s
    SIGNOFF OPEN hakodate_clu (not signed off): 28 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults, record

Its figures equal full-09's (setup +0.642 ns at slow, hold +0.167 ns and +0.085 ns, 75.04 mW).
Its own scripts all passed but ``make clear-noise-log``, as in full-09. ``make bist-final``
prints the first run's verdict (2 violations at spi_read_data[9] not allowed) ahead of the
probed second run's, which counts: 4 violations, 4 allowed.

Release 1.1's part of the same ``make signoff`` started at 05:24 UTC: synthesis of the patched
RTL, the change (about one minute, 0 router violations), the flow variant's views, the fill
(34 minutes beside the other runs), equivalence, the layer comparison, the hand-off views and
the sign-off command. Its final DEF and netlist are byte for byte the ones of the first trial
of the change in the working tree, and ``scripts/gds_same.py`` finds the two GDS files the
same layout. The sign-off on ``signoff/hakodate_clu-eco.toml``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  slack        57 of 57 items passed, 362 s
    PASS  frozen       9 of 9 items passed, 479 s
    PASS  bench        17 of 17 items passed, 513 s
    PASS  coverage     3 of 3 items passed, 524 s
    PASS  gatesim      24 of 24 items passed, 709 s
    FAIL  routing      5 of 6 items passed, 741 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, ...
    PASS  mutants      2 of 2 items passed, 886 s
    PASS  lvs          24 of 24 items passed, 1834 s
    PASS  drc          3 of 3 items passed, 3321 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hakodate_clu-eco (not signed off): 29 passed; failed: routing; not applicable:
    rebuilt, levels, faults, record

The layer check failed as for release 1.0.3, but as FAIL: signoff/pending held its ``tool:``
row only under the name hakodate_clu, which does not cover the configuration
hakodate_clu-eco. d6ba2ee adds the row under that name (a trial of the routing group alone
then read it as open). The bench ran the new case and gatesim ran it on the patched RTL's
netlist and on the changed layout's, from three random starts and from all ones. The mutation
check drew the same survivors as on release 1.0.3 (15, 93, 105, 107). Figures against release
1.0.3 in the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.3
     - Release 1.1
   * - setup, func and bist, slow / fast (ns)
     - +0.642 / +1.170
     - +0.633 / +1.169
   * - setup, shift, slow (ns)
     - +4.082
     - +4.081
   * - hold, slow / fast (ns)
     - +0.167 / +0.085
     - +0.167 / +0.085
   * - clk latency at slow (ns)
     - 1.716
     - 1.715
   * - power at the peak workload (mW)
     - 75.036
     - 75.035
   * - synthesized cells
     - 33,487
     - 33,497
   * - vias, wire length (um)
     - 337,430, 2,773,587
     - 337,496, 2,774,890

The 9 ps of setup that release 1.1 gives up at slow lie outside the changed paths, whose worst
setup slack is 1.989 ns. The change rerouted 11 nets besides the 26 that it reconnects:
_0158_, _0429_, _1495_, net10470, net10699, net11039, net13635, _0050_, e0_tot[7] and
e1_tot[5] of the cluster engine, and stored_y_max[1] of bank 0's entry 7. None is a clock
net.

The make ran the change's own scripts with the frozen design's targets. ``make bist-final``
and ``make check-ndr-spacing`` did not run: their make calls did not inherit ``-o`` and
wanted to redo the change from its own final database, which the patch table's check
refused (``FLW-0992 spare_g14_a21o_0/A1 is on u_core.u_time_sorter.window_set``). The other
scripts passed but ``make clear-noise-log``, which reads release 1.0.3's stage logs as well
and fails on the same warning. ``make eco-case-frozen`` saw the case fail on release 1.0.3's
RTL but read the simulator's last line instead of the bench's verdict, so it failed too.
c9ca556 mends both (the checks' make calls can no longer rebuild a view, and the case's
error count and BENCH FAIL are read).

After c9ca556 the clean checkout ran ``make eco-own-checks``, ``make eco-case-frozen`` and
``make eco-signoff-run`` on the same build at 07:17 UTC. Every own script passed but
``make clear-noise-log``::

    PASS 407007 wire segments and 27872 via arrays within 0.5 of DCCURRENTDENSITY at 1.25 times the current
    PASS both nets within 1.6 % of 1.2 V at 75.04 mW
    PASS clk trunk at 2 times minimum width or more on every segment
    PASS port and SRAM clock skew at the slow corner
    PASS port and SRAM clock skew at the fast corner
    PASS signal wires: Metal1 to Metal5 only
    PASS 4 chains, 6880 scan flops
    PASS scan shift through 4 chains
    PASS xprop: no unknown control output in 600 cycles after reset       (patched RTL and final netlist)
    BIST_RESULT 0xff00                                                    (all eight macros pass)
    BIST FINAL PASS
    timing checks: 5 violation(s), 5 allowed, 0 not allowed               (second run, with the probe)
    free core                       1.416    43053        53.9%
    14 nets carry async_clear_2s; 0 layers with a gap under the rule

The fifth timing-check violation, which release 1.0.3's run does not have, is a setup miss of
76 ps at 5,599 ns on the first stage of the link receiver's datapath reset synchronizer,
allowed as every first stage is. The skew and drop figures equal release 1.0.3's: SRAM pins
at most 0.467 ns from their group's mean at slow and 0.198 ns at fast, VDD 0.671% and VSS
0.508%, the worst EM segment a Metal1 rail at 47.0% of its derated limit.

The release run
---------------

``signoff run signoff/hakodate_clu-eco.toml --release -j 4`` ran in the clean checkout on the
results of ``make signoff`` from 06:29 to 07:08 UTC, on four cores beside the sign-off
command's first run::

    PASS  frozen       9 of 9 items passed, 444 s
    PASS  bench        17 of 17 items passed, 1265 s
    PASS  lvs          24 of 24 items passed, 1747 s
    PASS  drc          3 of 3 items passed, 1775 s
    PASS  slack        57 of 57 items passed, 1896 s
    FAIL  routing      5 of 6 items passed, 1949 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, ...
    PASS  gatesim      24 of 24 items passed, 2102 s
    PASS  mutants      2 of 2 items passed, 2326 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL hakodate_clu-eco (not signed off): 30 passed; failed: routing; not applicable:
    rebuilt, levels, faults

A release admits no pending row, so the ``tool:`` row of the layer check counts as a failure
there whatever signoff/pending says, as in full-09. ``make check-signal-layers`` stands in
for it and passes on release 1.1's layout.

CI
--

``make ci`` in a fresh clone of dcc8f97 with an empty HOME (``.ci/run``), on four cores
shared with the other runs: 27 passed, 0 failed, in 22 minutes 52 seconds. Its two new steps
are release 1.1's lock, design and bench (with ``jump_margin``) and the layer comparison's bad
case. On the landing machine the earlier 25 steps took about 14 minutes.
Again in a fresh clone of 378164d (this record's first commit), on fourteen cores: 27 passed,
0 failed, in 12 minutes 3 seconds.

The kit deck
------------

The kit deck's M2.c1 markers (RV-25) were traced with two small cases in the working tree,
one core per mode. ``make kit-drc-macro`` runs the extra rule set on the kit's 2P SRAM as
shipped: 284 rules printed in each mode and no marker at all (deep mode 617 s, flat mode
1,195 s). ``make kit-drc-macro-pair`` places that SRAM twice under one top, upright and
mirrored as sorter_ram_3 and queue_ram_1 stand on the die, cut to Metal2, Via1 and the SRAM
marker (82 s)::

    deep: Rule M2.c1: 6 error(s)
    deep: place    M2.c1                  in RM_IHPSG13_2P_ROWDEC7:r0 (9.51, 5.14; 9.70, 5.33), on the top at (762.25, 1324.03)
    deep: place    M2.c1                  in RM_IHPSG13_2P_ROWDEC7:r0 (9.99, 5.14; 10.18, 5.33), on the top at (762.74, 1324.03)
    ...
    flat: Rule M2.c1: 0 error(s)

The two boxes are the via pair that RM_IHPSG13_2P_ROWDEC7 places itself and that its child
RM_IHPSG13_2P_DEC04 places again at the same spot. They are the boxes of the 4 markers on
the chip. ``make kit-drc`` now allows M2.c1 inside that SRAM by name; with the allowance,
its summary passes on release 1.0.3's kit deck results of full-09.

``make kit-drc`` on release 1.1's GDS ran on the working tree's build of the change, started
at 04:02 UTC, whose GDS ``scripts/gds_same.py`` finds the same layout as this run's. The
tables took 6,177 s in four parts beside the other runs and found only the 2,048 allowed
metal1_pin_Offgrid markers. The extra rule set, in deep mode on one core, ended at 08:55 UTC
after 293 minutes, with 284 rules printed and 4 markers, all M2.c1 inside the kit's 2P SRAM.
``make kit-drc-summary`` on these results::

    extra rules: 284 of 272 rules printed, 4 markers, finished after 293.0 min
    allowed  M2.c1                       4 in RM_IHPSG13_2P_512x32_c2_bm_bist      first at (742.75, 1324.03) in RM_IHPSG13_2P_ROWDEC7
    allowed  metal1_pin_Offgrid       2048 in RM_IHPSG13_1P_64x64_c2_bm_bist       first at (1933.57, 1777.08) in RM_IHPSG13_1P_BLDRV
    2 reports, 2 rule and cell pairs with markers, 0 not allowed

So ``make kit-drc`` passes on release 1.1's GDS.

The sign-off, again
-------------------

``make eco-signoff-run`` with the row under hakodate_clu-eco, on the same build (07:19 to
08:08 UTC)::

    PASS  equiv        6 of 6 items passed, 225 s
    PASS  bench        17 of 17 items passed, 231 s
    PASS  slack        57 of 57 items passed, 354 s
    PASS  frozen       9 of 9 items passed, 405 s
    PASS  gatesim      24 of 24 items passed, 683 s
    OPEN  routing      5 of 6 items passed, 746 s
    PASS  lvs          24 of 24 items passed, 1660 s
    PASS  drc          3 of 3 items passed, 3003 s
    SIGNOFF OPEN hakodate_clu-eco (not signed off): 29 passed; open: routing; not applicable:
    rebuilt, levels, faults, record

Its figures equal the first run's. runs/signoff.csv is the file that the two runs of the
clean checkout wrote, release 1.0.3's 19 figures unchanged and release 1.1's 19 beside them.

Run :doc:`full-11` repeats the whole ``make signoff`` in a clean checkout of 7ff1f14, with
nothing run again, and gets the same final DEF and netlist, the same figures and the same
verdicts, release 1.1's sign-off ending in SIGNOFF OPEN at its first run.
