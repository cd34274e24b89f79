full-08: make signoff from a clean checkout of fbb351b (candidate of release 1.0.3)
===================================================================================

``make signoff`` ran in a fresh clone of fbb351b beside the lock, with an empty ``build/`` and
HOME. fbb351b adds the SRAM clock trim of the functional ECO (flow/sram_trim.tcl) and the
script fixes of check-ndr-spacing and bist-final to release 1.0.2; the RTL is unchanged.
No release run (``--release``) was made on this build; the kit deck ran on its GDS later
(below), and release 1.0.3 was built again from a later commit as run :doc:`full-09`.

Sign-off command::

    OPEN  routing      5 of 6 items passed, 608 s
    SIGNOFF OPEN hakodate_clu (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the routing:top_layer ``tool:`` row (52 bond-pad ports on TopMetal2).

The trim, from the functional ECO's log (leads on the flow's extraction, slow corner; the
excerpt is tools/logs/eco_func_release_1.0.3.log, since full-09 drew the same layout)::

    lead before trim: sorter_ram_0 0.492, sorter_ram_3 0.482, queue_ram_0 0.456, sums_ram 0.455 ns
    SRAM clock trim: 4 buf_1 stages, lead aimed within 0.45 ns
    lead after the ECO: 0.351 to 0.450 ns on all eight SRAMs

The ECO's hold repair added 288 hold buffers (269 in the same ECO of release 1.0.2): each
trimmed SRAM clocks later, and its input pins lose that much hold margin.

Own scripts: check-em, ir-report (75.04 mW), check-clock-trunk, check-port-skew (PASS at
slow and fast with the sign-off's SPEF), check-signal-layers, scan-sim, xprop, bist-final,
utilization, clear-nets and check-ndr-spacing passed; clear-noise-log failed as listed in
signoff/pending, and it alone failed the loop. The build's log, read in full later, shows
bist-final's first pass printing ``FAIL 2 timing-check violation(s) not allowed`` for the
two D-or-SCD misses at spi_read_data[9] and its probed second pass giving them to SCD
(4 violations, 4 allowed), so the check passed within the loop; it passed again when run
by hand on the same build.

Later, on this build's GDS: ``make kit-drc``'s tables (2,850 s, eight parts) found only the
2,048 allowed metal1_pin_Offgrid markers; the extra rule set's result is in
:doc:`full-09`, whose build drew the same layout (the same final DEF, and
``scripts/gds_same.py`` finds the same GDS geometry). The layer check of the routing group,
run again alone with signoff 1.6d (``--only routing``), gave the same 52 bond-pad ports.
