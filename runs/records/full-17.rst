full-17: release 1.2.1, the core ring respaced on release 1.2's layout
=====================================================================

``make signoff`` in a fresh clone of 952d589 beside the lock, with an empty ``build/`` and an
empty HOME, on ten cores shared with the kit deck, from 17:45 to 18:33 UTC (48 minutes). Nothing
was run again.

The floorplan builds the core ring 4 um apart as release 1.2 was placed, and the last step of
the routed ECO (flow/top_grid.tcl) rebuilds the supply grid with the ring's lines 6 um apart::

    [INFO FLW-0970] top grid: 27070 supply shapes below TopMetal1 and 4 supply ports unchanged, 5977 top-metal shapes replaced by 5977

The new clock detour step found four long leaves and moved no sink::

    [INFO FLW-0957] clock detours: 4 leaves, 0 sinks handed on

The final DEF's COMPONENTS and NETS sections are line for line those of release 1.2's layout,
built from dbd2709 in the same session. ``scripts/gds_layer_diff.py`` against that GDS, with the
top metals allowed to change::

    layer 126/0   changed (216 shapes or instances)
    layer 133/0   changed (180 shapes or instances)
    layer 134/0   changed (286 shapes or instances)
    layer 134/22  changed (2661 shapes or instances)
    pass: 4 of 57 layers changed: 126/0 133/0 134/0 134/22

Sign-off
--------

::

    PASS  bench        17 of 17 items passed, 252 s
    PASS  slack        72 of 72 items passed, 300 s
    OPEN  routing      5 of 6 items passed, 321 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, ... [open: tool: ...]
    PASS  clocks       32 of 32 items passed, 366 s
    PASS  mutants      2 of 2 items passed, 499 s
    PASS  lvs          24 of 24 items passed, 806 s
    PASS  drc          3 of 3 items passed, 1527 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=33642 ... power_mw=64.531 period_ns=8.695 setup_slack_ns=0.097641 hold_slack_ns=0.084609 ...
    SIGNOFF OPEN hakodate_clu (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed. ``--record`` left runs/signoff.csv unchanged, so every recorded
figure equals run full-15's. The bench ran the sorter run's new case of hits filed during a
flush. Coverage stayed at 100% of 1,018 lines and 410 branches, and mutants at 28 of 30 and 17
of 20, with the same survivors (15, 20, 94, 107 and 109).

The release run on those results, ``signoff run signoff/hakodate_clu.toml --release -j 4`` with
its own output folder, from 18:42 to 19:05 UTC::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  routing      5 of 6 items passed, 433 s
    PASS  lvs          24 of 24 items passed, 895 s
    PASS  drc          3 of 3 items passed, 1287 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL hakodate_clu (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

A release admits no open item, so the ``tool:`` row fails it, as it failed releases 1.2, 1.1
and 1.0.3.

Own scripts
-----------

``make`` ended with exit 2, for ``make clear-noise-log`` alone, which is listed in
signoff/pending. The others passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - check-topmetal2-space
     - 0 places (2 on release 1.2's layout)
   * - check-em
     - worst 46.0% of the derated limit (a Metal1 rail); TopMetal1 straps 5.8%, TopVia1 8.7%, TopVia2 15.1%, ring 5.1%, pad connections 3.0% (release 1.2: 5.9%, 8.8%, 15.0%, 5.1%, 3.0%)
   * - ir-report
     - VDD 0.477% (5.72 mV), VSS 0.393% (4.71 mV) (release 1.2: 0.475% and 0.393%)
   * - check-ndr-spacing
     - every gap of a clear net at least 0.420 um off pin-access jogs; 4 and 3 gaps on jogs of 1.0 um or less on Metal2 and Metal3
   * - scan-sim, bist-final
     - 6,991 flops in 4 chains; 3 timing-check violations, all allowed
   * - utilization
     - 55.3% of the free core (listed)

check-clock-trunk, check-port-skew, check-signal-layers, xprop and clear-nets passed.
model-jump: the old rule steps back at 3 buckets with a delay of 2 and at 4 with a delay of 3,
the rule does not. jump-rule-old: the jump_margin case fails on the old rule.

Kit DRC
-------

``make kit-drc`` ran on the GDS of the working build of bc03456, whose input checksum equals
the GDS of this run and which ``scripts/gds_same.py`` finds the same layout (``same layout``).
The tables ended in 1,831 s and the extra rule set (deep mode, one core) in 127 minutes, from
17:45 to 19:53 UTC. ``make kit-drc-summary`` passes::

    extra rules: 284 of 272 rules printed, 4 markers, finished after 127.4 min
    allowed  M2.c1                       4 in RM_IHPSG13_2P_512x32_c2_bm_bist      first at (742.75, 1885.37) in RM_IHPSG13_2P_ROWDEC7
    allowed  metal1_pin_Offgrid       2048 in RM_IHPSG13_1P_64x64_c2_bm_bist       first at (1933.57, 1777.08) in RM_IHPSG13_1P_BLDRV
    2 reports, 2 rule and cell pairs with markers, 0 not allowed

CI
--

``make ci`` (``.ci/run``) in a fresh clone of 952d589 with an empty HOME, on ten cores: 33
passed, 0 failed, 17 min 41 s, with the two new steps ``flush-count-inverted`` (the sorter run
fails on the copy with the flush marker count inverted: 6 errors and BENCH FAIL) and
``check-topmetal2-space-bad``.
