full-12: releases 1.0.3 and 1.1 built today from commit 7ff1f14
===================================================================

``make signoff`` in a fresh clone of 7ff1f14 beside the lock, with an empty ``build/`` and an
empty HOME, from 14:18 to 17:50 UTC (211 minutes). It shared the machine with release 1.2's
work: eight cores at first, four from 16:00. It builds release 1.0.3, signs it off, runs the
own scripts, then builds release 1.1's metal change on that database and does the same.

What differs from run :doc:`full-11` is the lock. The locked testbench and reference model are
now release 1.1's patched copies, which the tree of 7ff1f14 does not hold (it keeps them as
patches in ``eco/``), so the lock group fails in both configurations::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 8 locked files are missing or changed: model/clu_ref_pkg.sv, tb/hakodate_clu_tb.sv
    OPEN  routing      5 of 6 items passed, 539 s
    PASS  drc          3 of 3 items passed, 2723 s
    SIGNOFF FAIL hakodate_clu (not signed off): 27 passed; failed: lock; open: routing; not applicable: frozen, rebuilt, levels, faults, record

    FAIL  lock         1 of 2 items passed, 0 s
    OPEN  routing      5 of 6 items passed, 1329 s
    SIGNOFF FAIL hakodate_clu-eco (not signed off): 28 passed; failed: lock; open: routing; not applicable: rebuilt, levels, faults, record

Every other group passed in both, as in full-11. Both final DEFs are byte for byte full-11's.
The own scripts gave full-11's results on both layouts: all pass but ``make clear-noise-log``
(listed), ``make bist-final`` with 4 and 5 timing-check violations, all allowed in the probed
second run, eqcheck EQUIVALENT for the change, 13 of 57 layers changed, the sorter model's old
rule stepping back at 3 buckets with a delay of 2 (31 s) and 4 with a delay of 3 (206 s), and
the jump_margin case failing on release 1.0.3's RTL. ``make`` ended with exit 2, from the lock
and clear-noise-log.

The power breakdown of release 1.1 (:doc:`power-01`) was made on full-11's build, whose
layout and sign-off figures this run rebuilt unchanged.
