full-15: release 1.2's closing run
==================================

``make signoff`` in a fresh clone of cb1951b beside the lock, with an empty ``build/`` and an
empty HOME, on ten cores shared with the kit deck, from 02:40 to 03:40 UTC (60 minutes):
synthesis to the routed ECO with its capture round, seal ring and fill, the hand-off views,
the sign-off command with ``--record``, the own scripts, the sorter model's jump check and the
jump_margin case on the old rule. Nothing was run again. Commit cb1951b differs from full-14's
0402c4c in the testbench and the documents only. The final DEF and netlist are byte for byte
full-14's, so the layout figures of full-14's record hold here, and the sign-off's figures are
the same to the last digit.

Sign-off
--------

::

    PASS  slack        72 of 72 items passed, 226 s
    OPEN  routing      5 of 6 items passed, 426 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 658 s
    PASS  drc          3 of 3 items passed, 1967 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... bench_cycles_per_hit=2 bench_lost_hits=0 ... bench_full_bank_cycles_per_hit=2
             bench_full_bank_lost_hits=0 synth_cells=33642 ... power_mw=64.531 period_ns=8.695
             setup_slack_ns=0.097641 hold_slack_ns=0.084609 ...
    SIGNOFF OPEN hakodate_clu (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed: lock, design, size, structure, antenna, placement, crossings, equiv,
grid, bench (17 of 17), parasitics, electrical, slack (in func, bist, shift and capture),
corners, coverage (100% of 1,018 lines and 410 branches), gatesim, macros, exceptions,
constrained, clocks, sdc, power, ir, lvs, drc and rtl. ``--record`` renewed runs/signoff.csv.

Mutants: 28 of 30 and 17 of 20 caught. Mutant 29 of full-14 is caught by the full_bank run's
new ties (``test=full_bank``). The survivors are 15, 20, 94, 107 and 109, argued in the review
table.

The release run on those results, ``signoff run signoff/hakodate_clu.toml --release -j 4`` with
its own output folder, from 03:33 to 04:08 UTC::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          24 of 24 items passed, 1657 s
    FAIL  routing      5 of 6 items passed, 1676 s
    PASS  drc          3 of 3 items passed, 1832 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL hakodate_clu (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

A release admits no open item, so the ``tool:`` row fails it, as it failed releases 1.1 and
1.0.3.

Own scripts
-----------

``make`` ended with exit 2, for ``make clear-noise-log`` alone, which is listed in
signoff/pending. Every other script gave full-14's figures: check-em (worst 46.0% of the
derated limit), ir-report (VDD 0.475%, VSS 0.393%), check-clock-trunk, check-port-skew,
check-signal-layers, scan-sim (6,991 flops in 4 chains), xprop, bist-final (3 violations, all
allowed), utilization (55.3%, listed), clear-nets and check-ndr-spacing. model-jump: the old
rule steps back at 3 buckets with a delay of 2 and at 4 with a delay of 3, the rule does not.
jump-rule-old: the jump_margin case fails on the old rule.

The sign-off target's status
----------------------------

In a clone of the same tree whose sign-off configuration names a limits file that does not
exist, ``make -o final -o handoff signoff OWN_CHECKS=`` printed
``SIGNOFF ERROR: signoff/missing.limits.toml: [Errno 2] No such file or directory``, ran the
model check and the jump_margin case, and exited 2. The Makefile of 6a95b3d, run the same way
on the same tree, exited 0.

Kit DRC
-------

``make kit-drc`` ran on the GDS of the working build of 0b91559, which
``scripts/gds_same.py`` finds the same layout as full-15's (``same layout``). The tables ended
in 2,249 s and the extra rule set (deep mode, one core) in 169 minutes, from 01:30 to 04:19 UTC.
``make kit-drc-summary`` passes::

    extra rules: 284 of 272 rules printed, 4 markers, finished after 168.7 min
    allowed  M2.c1                       4 in RM_IHPSG13_2P_512x32_c2_bm_bist      first at (742.75, 1885.37) in RM_IHPSG13_2P_ROWDEC7
    allowed  metal1_pin_Offgrid       2048 in RM_IHPSG13_1P_64x64_c2_bm_bist       first at (1933.57, 1777.08) in RM_IHPSG13_1P_BLDRV
    2 reports, 2 rule and cell pairs with markers, 0 not allowed

CI
--

``make ci`` (``.ci/run``) in a fresh clone of 160827e with an empty HOME, on ten cores: 31 passed,
0 failed, 24 min 39 s. The commits after it change documents only.
