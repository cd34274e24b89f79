full-16: the core ring respaced at the floorplan
================================================

The core ring's two lines on TopMetal2, 12 um wide, stood 4 um apart along the south and north
sides, where the kit recommends 5 um beside a line wider than 5 um over a run of more than 50
um (TM2.bR). ``make check-topmetal2-space`` (commit bf851a1) found both places on the layout of
dbd2709, which is release 1.2's::

    TM2.bR on 134/0: 187 wide parts, 2 places under 5.00 um beside a line wider than 5.00 um over more than 50.00 um
    FAIL TM2.bR at (1170.00, 342.88): space 4.00 um over 1656.00 um
    FAIL TM2.bR at (1170.00, 2159.48): space 4.00 um over 1656.00 um

The kit's own TopMetal2 table, run with its recommended rules on the same layout cut to
TopMetal2 (``run_drc.py --table=topmetal2``, 8.8 s), logged "Executing rule TM2.bR" and found
nothing. Its rule compares TopMetal2 with the wide part of itself under shielding, and the
wide line's own edge, which coincides with its wide part's, hides every pair of wide lines. The
same separation without shielding gives the two places above.

Commit 8d49188 set the ring 6 um apart in flow/pdn.tcl. Run full-16 is ``make signoff`` in a
fresh clone of 8d49188 with an empty ``build/`` and HOME, on ten cores, from 16:22 to 17:14 UTC.
The change moved every cell: the placer reads the whole grid, and its result differed from
release 1.2's from global placement on.

Sign-off
--------

::

    FAIL  clocks       28 of 32 items passed, 416 s
            fail slew/func/typ_1p20V_25C: 474.43 ps (at most 150), u_core.u_time_sorter.bucket[19].stored_tag[15]$_DFF_P_/CLK; 1 of 7052 pins over
    OPEN  routing      5 of 6 items passed, 367 s
    SIGNOFF FAIL hakodate_clu (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed, drc and goals (6 of 6) among them, with power_mw at 64.66 mW. The
clock leaf of that register ran from its driver south of the 64x64 SRAM u_meta_ram round the
SRAM's east end, which is flush with the core edge, and the notch, through the ring gap: 2,767
um of wire against a half perimeter of 158 um. The tree builder had put one register north of
the SRAM in a leaf whose other three registers and driver lay south of it.

Own scripts
-----------

``make check-topmetal2-space`` passed (0 places). ``make check-ndr-spacing`` failed::

    FAIL Metal2     56 segments of ruled nets, gap 0.280 um < 0.420 um between net11942 and net13787 near (1427.42, 2054.54), 9 gaps under the rule on pin-access jogs of 1.0 um or less, the smallest 0.280 um

The clear net's segment is a pin taper of 1.26 um, which the router draws at the default rule,
just longer than the check's 1.0 um allowance for pin access. ``make clear-noise-log`` failed
as listed. Every other own script passed.

What followed
-------------

A routed ECO step, flow/clock_detours.tcl (commit 4561cf3), hands a sink of such a leaf to the
nearest leaf of the same parent. On this placement it moved the one register to the leaf beside
it, and ``signoff run --only clocks,slack`` then passed both (32 of 32 and 72 of 72). Two
trials of rerouting the clear net's neighbour, plain and with the clear rule, left a new gap of
0.220 um on Metal3 and one router violation. A floorplan that kept the outer ring line in place
(ring offset 4 um) gave another placement, with a gap of 0.368 um at another clear net's 1.31 um
taper in the same corner.

The ring is therefore respaced after the routed ECO (commit bc03456), on release 1.2's placement
and routing, and run full-17 signs that layout off.
