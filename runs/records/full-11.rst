full-11: release 1.1's closing run, make signoff end to end on 7ff1f14
=======================================================================

Run :doc:`full-10` built release 1.0.3 and release 1.1 with one ``make signoff``, but release
1.1's sign-off verdict and two of its own checks came from targets run again on that build
after c9ca556. This run repeats the whole ``make signoff`` once, with nothing run again, in
a fresh clone of 7ff1f14 beside the lock, with an empty ``build/`` and an empty HOME, on
ten cores, from 09:13 to 13:03 UTC. The commits after c9ca556 change only the README, the
integration notes, the runs table, the record of full-10 and runs/signoff.csv, so the design,
patches, scripts and flow are those of full-10.

Release 1.0.3
-------------

Synthesis to the routed ECO, the seal ring and the fill, the hand-off views and the sign-off
command (``signoff run signoff/hakodate_clu.toml -j 10 --record``)::

    OPEN  routing      5 of 6 items passed, 693 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, ...
    PASS  lvs          24 of 24 items passed, 1782 s
    PASS  drc          3 of 3 items passed, 4026 s
    SIGNOFF OPEN hakodate_clu (not signed off): 28 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults, record

Every other group passed, equiv, bench, gatesim, slack, mutants and coverage among them. The
final DEF is byte for byte full-10's and full-09's, and ``--record`` left runs/signoff.csv
unchanged. The own scripts passed but ``make clear-noise-log`` (the router's estimate on the
spi_cs_n bond-pad net, listed in signoff/pending). ``make bist-final`` gave BIST_RESULT 0xff00
and, in the probed second run that counts, 4 timing-check violations, all allowed.

Release 1.1
-----------

The change on release 1.0.3's final database read the 46 pins on 26 nets of the patch table,
ended with 0 router violations and one antenna jumper, and gave a final DEF and netlist byte
for byte full-10's. ``scripts/gds_same.py`` finds its GDS the same layout as full-10's.
Equivalence with the patched RTL: EQUIVALENT. The layer comparison::

    pass: 13 of 57 layers changed: 8/0 10/0 10/22 19/0 29/0 30/0 30/22 49/0 50/0 50/22 66/0 67/0 67/22

The sign-off command on ``signoff/hakodate_clu-eco.toml`` with ``--record``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 293 s
    PASS  equiv        6 of 6 items passed, 476 s
    PASS  frozen       9 of 9 items passed, 485 s
    OPEN  routing      5 of 6 items passed, 725 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, ...
    PASS  slack        57 of 57 items passed, 796 s
    PASS  gatesim      24 of 24 items passed, 804 s
    PASS  coverage     3 of 3 items passed, 827 s
    PASS  mutants      2 of 2 items passed, 983 s
    PASS  lvs          24 of 24 items passed, 1927 s
    PASS  drc          3 of 3 items passed, 3720 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hakodate_clu-eco (not signed off): 29 passed; open: routing; not applicable:
    rebuilt, levels, faults, record

runs/signoff.csv was again left unchanged, so every figure of both configurations equals
full-10's. ``make eco-paths`` gave the changed paths' figures of full-10 (setup +1.989 ns at
slow and +5.924 ns at fast, hold +1.019 ns and +0.312 ns, hit register to window base
+1.471 ns at slow).

The own scripts on the changed layout and netlist passed but ``make clear-noise-log``, which
reads release 1.0.3's stage logs as well and fails on the same warning::

    PASS 407007 wire segments and 27872 via arrays within 0.5 of DCCURRENTDENSITY at 1.25 times the current
    PASS both nets within 1.6 % of 1.2 V at 75.04 mW
    PASS clk trunk at 2 times minimum width or more on every segment
    PASS port and SRAM clock skew at the slow corner
    PASS port and SRAM clock skew at the fast corner
    PASS signal wires: Metal1 to Metal5 only
    PASS 4 chains, 6880 scan flops
    PASS scan shift through 4 chains
    PASS xprop: no unknown control output in 600 cycles after reset       (patched RTL and final netlist)
    BIST_RESULT 0xff00
    BIST FINAL PASS
    timing checks: 5 violation(s), 5 allowed, 0 not allowed               (second run, with the probe)
    free core                       1.416    43053        53.9%
    14 nets carry async_clear_2s; 0 layers with a gap under the rule

``make bist-final`` first prints the first run's verdict (2 violations not allowed, at
spi_read_data[9], where the cell's D and SCD pins are not told apart) and then the probed
second run's, which finds both to be SCD events with SCE low and counts. The sorter model
(``make eco-model``) found the step-back with the old rule and none with the new one at 3
buckets and a delay of 2 (4,018,368 states, 30 s) and at 4 buckets and a delay of 3
(22,236,976 states, 208 s). ``make eco-case-frozen`` saw the new case fail on release
1.0.3's RTL (``test jump_margin: 20 errors``, BENCH FAIL), among them the record that leaves
after a later bucket::

    ERROR 14804.8 ns: jump margin, delay 20, jumps 1, hit before the drained bucket: record 140280032010ffb8 (s0 x 80.0 y 80.0 charge 400 size 1 first 0x0ffb8) leaves after one of bucket 0x1000

``make signoff`` exited with status 2, because ``make clear-noise-log`` failed in both
releases' own checks, and for nothing else.

The release run
---------------

``signoff run signoff/hakodate_clu-eco.toml --release -j 4`` ran on this build's results
from 11:52 to 12:46 UTC, on four other cores beside the sign-off command's run::

    PASS  frozen       9 of 9 items passed, 542 s
    FAIL  routing      5 of 6 items passed, 2033 s
            fail top_layer: 52 nets above Metal5: clk on TopMetal2 at 1213.000 2395.000 um, ...
    PASS  lvs          24 of 24 items passed, 2043 s
    PASS  bench        17 of 17 items passed, 2085 s
    PASS  slack        57 of 57 items passed, 2100 s
    PASS  gatesim      24 of 24 items passed, 2457 s
    PASS  mutants      2 of 2 items passed, 2738 s
    PASS  drc          3 of 3 items passed, 3218 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL hakodate_clu-eco (not signed off): 30 passed; failed: routing; not applicable:
    rebuilt, levels, faults

A release admits no pending row, so the layer check's ``tool:`` row fails there, as in
full-09 and full-10. ``make check-signal-layers`` stands in and passed above.

The layer check, tried again
----------------------------

The routing group alone (``--only routing``) ran again with signoff 1.6d on full-10's
release 1.1 results at 09:13 UTC (338 s) and gave the same 52 bond-pad ports on TopMetal2,
so the ``tool:`` row stands.

Not run here
------------

``make kit-drc`` was not run on this build. Its result on release 1.1 is full-10's (the
working tree's GDS, the same layout as full-10's and so as this run's).

CI
--

``make ci`` in a fresh clone of 0851034 (the commit that adds this record) with an empty
HOME (``.ci/run``), on fourteen cores: 27 passed, 0 failed, in 11 minutes 25 seconds.
