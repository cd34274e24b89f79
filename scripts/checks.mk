CHECKS_BUILD = build/checks
FINAL_DEF = build/flow/final/hakodate_clu.def
SIGNOFF_IR = build/signoff/hakodate_clu/ir
SIGNOFF_SPEF_DIR = build/signoff/hakodate_clu/parasitics

.PHONY: check-em check-em-fault ir-report ir-report-fault check-clock-trunk check-clock-trunk-fault check-port-skew check-port-skew-fault

# supply electromigration from the sign-off run's currents, on the layout that the run exported
SIGNOFF_LAYOUT = build/signoff/hakodate_clu/layout/final.def
SIGNOFF_REPORT = build/signoff/hakodate_clu/report.json

# a case that must fail (exit 1) for the reason given
expect_failure = output=$$($(1) 2>&1; echo "exit $$?"); echo "$$output"; \
	echo "$$output" | grep -q '^exit 1$$' && echo "$$output" | grep -q '$(2)'

check-em:
	python3 scripts/check_em.py --ir $(SIGNOFF_IR) --def $(SIGNOFF_LAYOUT)

check-em-fault:
	python3 scripts/check_em.py --ir tests/cases/em_good --def tests/cases/em_grid.def
	$(call expect_failure,python3 scripts/check_em.py --ir tests/cases/em_bad --def tests/cases/em_grid.def,^FAIL 2 segments over the derated limit)
	$(call expect_failure,python3 scripts/check_em.py --ir tests/cases/em_garbled --def tests/cases/em_grid.def,^FAIL .*VDD.current.csv:2: cannot read)
	$(call expect_failure,python3 scripts/check_em.py --ir tests/cases/em_missing --def tests/cases/em_grid.def,^FAIL .*VDD.current.csv: missing)
	$(call expect_failure,python3 scripts/check_em.py --ir tests/cases/em_good --def tests/cases/em_absent.def,^FAIL .*em_absent.def: missing)
	$(call expect_failure,python3 scripts/check_em.py --ir tests/cases/em_no_strap --def tests/cases/em_grid.def,^FAIL Metal2 straps: the DEF has them on VDD)
	$(call expect_failure,python3 scripts/check_em.py --ir tests/cases/em_good --def tests/cases/em_grid_moved.def,^FAIL 1 segments could not be placed)

# static drop per supply net against 1.6% at the workload's power
ir-report:
	python3 scripts/ir_report.py --ir $(SIGNOFF_IR) --report $(SIGNOFF_REPORT) --config signoff/hakodate_clu.toml

ir-report-fault:
	python3 scripts/ir_report.py --ir tests/cases/ir_good --report tests/cases/ir_good/report.json
	$(call expect_failure,python3 scripts/ir_report.py --ir tests/cases/ir_over --report tests/cases/ir_over/report.json,^FAIL VDD: 1.833 % over 1.6 %)
	$(call expect_failure,python3 scripts/ir_report.py --ir tests/cases/ir_garbled --report tests/cases/ir_garbled/report.json,^FAIL .*VDD.voltage.csv:3: cannot read)
	$(call expect_failure,python3 scripts/ir_report.py --ir tests/cases/ir_no_power --report tests/cases/ir_no_power/report.json,^FAIL .*no power_mw figure)
	$(call expect_failure,python3 scripts/ir_report.py --ir tests/cases/ir_missing --report tests/cases/ir_good/report.json,^FAIL .*VDD.voltage.csv: missing)

# clk trunk width
check-clock-trunk:
	python3 scripts/check_clock_trunk.py $(FINAL_DEF)

check-clock-trunk-fault:
	python3 scripts/check_clock_trunk.py tests/cases/trunk_wide.def
	! python3 scripts/check_clock_trunk.py tests/cases/trunk_narrow.def
	! python3 scripts/check_clock_trunk.py tests/cases/trunk_tapered.def
	! python3 scripts/check_clock_trunk.py tests/cases/trunk_missing.def

# port and SRAM clock skew at both corners
check-port-skew:
	@mkdir -p $(CHECKS_BUILD)/skew
	for corner in slow fast; do \
	  SKEW_DESIGN=$(FINAL_DEF) SKEW_CORNER=$$corner SKEW_SPEF=$$(ls $(SIGNOFF_SPEF_DIR)/$$corner*.spef 2>/dev/null | head -1) \
	    openroad -threads 2 -exit -no_init scripts/check_port_skew.tcl > $(CHECKS_BUILD)/skew/$$corner.log 2>&1; \
	  status=$$?; grep -E '^(corner|group|rx|tx|spi|u_|PASS|FAIL)' $(CHECKS_BUILD)/skew/$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# the placed layout has no clock tree, so its port groups must fail
check-port-skew-fault:
	@mkdir -p $(CHECKS_BUILD)/skew
	! SKEW_DESIGN=build/flow/hakodate_clu.placed.def SKEW_CORNER=slow SKEW_SPEF=placement \
	  openroad -threads 2 -exit -no_init scripts/check_port_skew.tcl > $(CHECKS_BUILD)/skew/placed.log 2>&1
	grep -q '^rx capture .*FAIL' $(CHECKS_BUILD)/skew/placed.log
	! SKEW_DESIGN=build/flow/hakodate_clu.placed.def SKEW_CORNER=slow \
	  openroad -threads 2 -exit -no_init scripts/check_port_skew.tcl > $(CHECKS_BUILD)/skew/no_spef.log 2>&1
	grep -q '^FAIL no parasitics' $(CHECKS_BUILD)/skew/no_spef.log

# the kit's full deck on the merged GDS, with the SRAMs' and pads' own layout, which sign-off
# reads as black boxes; markers that the kit's cells hold as shipped are allowed by name.
# The deck's runner splits its rule tables over parallel parts (--mp), which finish in about half
# an hour. Its extra rule set (sg13g2_maximal.drc) is one part that runs on one core in either of
# its modes (deep, the default, or flat), so it is started on its own, with the switches that the
# runner gives it and each printed rule line stamped with the time, and its progress is reported
# even if it has not finished. Recommended rules are left out: with them the tables also report
# the 924 Pad.fR markers that the kit's pad cells and seal ring hold as shipped, and the deck's
# TM2.bR cannot see a pair of wide lines, which check-topmetal2-space measures instead.
KIT_DRC_DIR = build/checks/kit_drc
KIT_DRC_ALLOWED = metal1_pin_Offgrid:RM_IHPSG13_1P_64x64_c2_bm_bist M2.c1:RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_DRC_PARTS = 8
KIT_DRC_EXTRA_MODE = deep
KIT_DRC_THREADS = 1
KIT_DRC_EXTRA_DIR = $(KIT_DRC_DIR)/extra_$(KIT_DRC_EXTRA_MODE)
KIT_DRC_SWITCHES = -rd drc_json_default=$(KIT_DRC_DECKS)/rule_decks/sg13g2_tech_default.json \
  -rd drc_json=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
  -rd precheck_drc=false -rd disable_extra_rules=false -rd no_feol=true -rd no_beol=true -rd no_offgrid=false \
  -rd no_angle=false -rd density_sanity=false -rd density=true -rd no_forbidden=true -rd no_pin=true \
  -rd no_recommended=true -rd topcell=hakodate_clu -rd tables=sg13g2_maximal
STAMP_LINES = python3 -u -c 'import sys, time; [print(time.strftime("%Y-%m-%d %H:%M:%S"), line.replace("\r", ""), end="", flush=True) for line in sys.stdin]'

.PHONY: kit-drc kit-drc-tables kit-drc-extra kit-drc-summary
kit-drc: $(FINAL_GDS)
	$(MAKE) --no-print-directory -j2 kit-drc-tables kit-drc-extra; $(MAKE) --no-print-directory kit-drc-summary

kit-drc-tables: $(FINAL_GDS)
	rm -rf $(KIT_DRC_DIR)/tables && mkdir -p $(KIT_DRC_DIR)/tables && rm -f $(KIT_DRC_DIR)/*.lyrdb $(KIT_DRC_DIR)/*.log
	python3 $(KIT_DRC_DECKS)/run_drc.py --path=$(abspath $(FINAL_GDS)) \
	  --topcell=hakodate_clu --run_dir=$(abspath $(KIT_DRC_DIR))/tables --mp=$(KIT_DRC_PARTS) --density_thr=8 \
	  --no_recommended --disable_extra_rules > $(KIT_DRC_DIR)/tables/run.log 2>&1; tail -3 $(KIT_DRC_DIR)/tables/run.log

kit-drc-extra: $(FINAL_GDS)
	rm -rf $(KIT_DRC_EXTRA_DIR) && mkdir -p $(KIT_DRC_EXTRA_DIR)
	sha256sum $(FINAL_GDS) > $(KIT_DRC_EXTRA_DIR)/input.sha256
	echo "start" | $(STAMP_LINES) > $(KIT_DRC_EXTRA_DIR)/rules.log
	script -qfec "klayout -b -rm $(abspath scripts/stdout_sync.rb) -r $(KIT_DRC_DECKS)/rule_decks/sg13g2_maximal.drc -rd threads=$(KIT_DRC_THREADS) \
	  -rd run_mode=$(KIT_DRC_EXTRA_MODE) $(KIT_DRC_SWITCHES) -rd input=$(abspath $(FINAL_GDS)) \
	  -rd report=$(abspath $(KIT_DRC_EXTRA_DIR))/sg13g2_maximal.lyrdb \
	  -rd log=$(abspath $(KIT_DRC_EXTRA_DIR))/sg13g2_maximal.log" /dev/null | $(STAMP_LINES) >> $(KIT_DRC_EXTRA_DIR)/rules.log

kit-drc-summary:
	python3 scripts/drc_summary.py $(KIT_DRC_DIR)/tables $(FINAL_GDS) --allow $(KIT_DRC_ALLOWED) \
	  --extra $(KIT_DRC_EXTRA_DIR) --extra-deck $(KIT_DRC_DECKS)/rule_decks/sg13g2_maximal.drc

# TM2.bR, 5 um of space beside a TopMetal2 line wider than 5 um over a run of more than 50 um, a
# recommended rule of the kit. The kit's deck compares TopMetal2 with its own wide part with
# shielding on, so two wide lines hide each other and the deck finds no such pair; this check
# measures the rule's words without shielding.
WIDE_LINE_SPACE = python3 scripts/wide_line_space.py --rule TM2.bR --layer 134/0 --exclude 27/0 --width 5.0 --run 50.0 --space 5.0
.PHONY: check-topmetal2-space check-topmetal2-space-bad
check-topmetal2-space: $(FINAL_GDS)
	$(WIDE_LINE_SPACE) $(FINAL_GDS)

# 12 um lines 4 um apart over 100 um must fail, once; the same pair 6 um apart, 12 um lines 4 um
# apart over 40 um and 3 um lines 2.5 um apart over 100 um must not
check-topmetal2-space-bad:
	@mkdir -p $(CHECKS_BUILD)
	$(call expect_failure,$(WIDE_LINE_SPACE) tests/cases/topmetal2_wide_space.txt,^FAIL TM2.bR at (50.00, 14.00): space 4.00 um over 100.00 um)
	$(WIDE_LINE_SPACE) tests/cases/topmetal2_wide_space.txt | grep -q '^TM2.bR on 134/0: 6 wide parts, 1 places'

# the spare cells' table of the integration notes, generated from the final layout
.PHONY: spare-table
spare-table: $(FINAL_DEF)
	python3 scripts/spare_report.py $(FINAL_DEF) -o doc/spare_cells.rst

# the clear trees' double spacing, held by the router, read back from the final layout's wires
NDR_SPACING = python3 scripts/check_ndr_spacing.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --rule async_clear_2s
.PHONY: check-ndr-spacing check-ndr-spacing-bad
check-ndr-spacing: $(FINAL_DEF)
	$(NDR_SPACING) $(FINAL_DEF)

# two wires 0.3 um apart, one under the rule, must fail; so must a supply patch whose flush end
# stands 0.3 um from a ruled wire's end, while the same patch at 0.42 um must pass
check-ndr-spacing-bad:
	@mkdir -p $(CHECKS_BUILD)
	! $(NDR_SPACING) tests/cases/ndr_close.def > $(CHECKS_BUILD)/ndr_spacing_bad.log
	grep -q '^FAIL Metal2 .* gap 0.300 um < 0.420 um between clear and neighbour' $(CHECKS_BUILD)/ndr_spacing_bad.log
	! $(NDR_SPACING) tests/cases/ndr_patch_close.def > $(CHECKS_BUILD)/ndr_patch_bad.log
	grep -q '^FAIL Metal5 .* gap 0.300 um < 0.420 um between clear and VSS' $(CHECKS_BUILD)/ndr_patch_bad.log
	$(NDR_SPACING) tests/cases/ndr_patch_flush.def > $(CHECKS_BUILD)/ndr_patch_good.log
	grep -q '^pass Metal5 .* at least 0.420 um' $(CHECKS_BUILD)/ndr_patch_good.log

# output pad edge rates and delays at the board load, from the kit's I/O Liberty of each corner
PAD_EDGE_RATES = python3 scripts/pad_edge_rates.py --rtl rtl --load 10.0 --slew 0.2
.PHONY: pad-edge-table pad-edge-table-bad
pad-edge-table:
	$(PAD_EDGE_RATES) -o doc/output_pads.rst

# a slow Liberty cut short inside a table, and one that is absent, must fail
pad-edge-table-bad:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/output_pads_bad.rst
	$(call expect_failure,$(PAD_EDGE_RATES) --slow tests/cases/pad_lib_truncated.lib -o $(CHECKS_BUILD)/output_pads_bad.rst,^FAIL tests/cases/pad_lib_truncated.lib: file ends inside values)
	$(call expect_failure,$(PAD_EDGE_RATES) --slow tests/cases/pad_lib_absent.lib -o $(CHECKS_BUILD)/output_pads_bad.rst,^FAIL tests/cases/pad_lib_absent.lib: missing)
	test ! -e $(CHECKS_BUILD)/output_pads_bad.rst

# the chain tracer must reject a spare flop on a chain, chains that differ by two flops and a chain
# that ends on a synchronizer's first stage; each case is the tiny netlist with one change
SCAN_BAD = $(SCAN_BUILD)/bad
.PHONY: scan-chains-bad
scan-chains-bad:
	@mkdir -p $(SCAN_BAD)
	sed 's/flop_3_2 /spare_g0_sdfrbpq_0 /' tests/cases/scan_tiny.v > $(SCAN_BAD)/spare.v
	sed -e '/flop_1_1 /d' -e 's/A1(chain_1_1_n)/A1(chain_1_0)/' tests/cases/scan_tiny.v > $(SCAN_BAD)/unbalanced.v
	sed 's/flop_0_2 /\\u_sync.first_stage /' tests/cases/scan_tiny.v > $(SCAN_BAD)/first_stage.v
	@for case in spare:'spare flops on a chain' unbalanced:'differ by more than one flop' first_stage:"synchronizer's first stage"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if python3 scripts/scan_chains.py $(SCAN_BAD)/$$name.v > $(SCAN_BAD)/$$name.log; then echo "scan chains passed the $$name case"; exit 1; fi; \
	  grep -q "^FAIL .*$$expected" $(SCAN_BAD)/$$name.log || { echo "the $$name case failed for another reason:"; cat $(SCAN_BAD)/$$name.log; exit 1; }; \
	  grep "^FAIL" $(SCAN_BAD)/$$name.log; \
	done

# the kit's extra rule set on the four die corners of the final layout, with the seal ring, the pad
# corner cell and the fill in each 340 um window; one core per corner, all four at once
SEAL_CORNER_DIR = $(CHECKS_BUILD)/seal_corner
SEAL_CORNER_DRC = python3 scripts/seal_corner_drc.py --top $(DESIGN) --deck $(KIT_DRC_DECKS)/rule_decks/sg13g2_maximal.drc
.PHONY: seal-corner-drc seal-corner-drc-bad
seal-corner-drc: $(FINAL_GDS)
	rm -rf $(SEAL_CORNER_DIR) && mkdir -p $(SEAL_CORNER_DIR)
	$(SEAL_CORNER_DRC) --out $(SEAL_CORNER_DIR) $(FINAL_GDS) -- $(KIT_DRC_SWITCHES) > $(SEAL_CORNER_DIR)/summary.log 2>&1; \
	  status=$$?; cat $(SEAL_CORNER_DIR)/summary.log; exit $$status

# the kit's seal ring at the die size from the seal step, with a via flush with a Metal2 line end
# in the lower-left window, must fail on M2.c1
seal-corner-drc-bad:
	rm -rf $(SEAL_CORNER_DIR)_bad && mkdir -p $(SEAL_CORNER_DIR)_bad
	$(KLAYOUT_KIT) -rd input=tests/cases/seal_corner_close_via.txt -rd output=$(SEAL_CORNER_DIR)_bad/sealed.gds \
	  -rd top=$(DESIGN) -rd def_file=tests/cases/seal_corner_die.def -rd stage=seal -r flow/seal_and_fill.py \
	  > $(SEAL_CORNER_DIR)_bad/seal.log 2>&1
	! $(SEAL_CORNER_DRC) --out $(SEAL_CORNER_DIR)_bad $(SEAL_CORNER_DIR)_bad/sealed.gds -- $(KIT_DRC_SWITCHES) \
	  > $(SEAL_CORNER_DIR)_bad/summary.log 2>&1
	grep '^FAIL lower_left M2.c1: 1 markers, first at (70.035, 46.810)' $(SEAL_CORNER_DIR)_bad/summary.log
	grep '^seal corner drc: FAIL' $(SEAL_CORNER_DIR)_bad/summary.log

# setup and hold on the SRAM read and write paths, and each SRAM's worst hold path with its clock
# arrivals, on the final layout with the sign-off run's parasitics, one corner a session
.PHONY: sram-paths
sram-paths:
	@mkdir -p $(CHECKS_BUILD)/sram_paths
	@for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_SPEF_DIR)/$$corner*.spef 2>/dev/null | head -1); \
	  test -n "$$spef" || { echo "FAIL no $$corner parasitics in $(SIGNOFF_SPEF_DIR)"; exit 1; }; \
	  libs="$(SLOW_LIBS)"; test $$corner = fast && libs="$(FAST_LIBS)"; \
	  CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_DB=$(FINAL_DIR)/$(DESIGN).odb CHECK_SDC=constraints/func.sdc \
	  CHECK_SPEF=$$spef $(OPENROAD_EXE) -exit -no_init -threads 2 scripts/sram_paths.tcl > $(CHECKS_BUILD)/sram_paths/$$corner.log 2>&1 \
	    || { grep -E 'FAIL|Error' $(CHECKS_BUILD)/sram_paths/$$corner.log; exit 1; }; \
	  grep -E '^SRAM' $(CHECKS_BUILD)/sram_paths/$$corner.log; \
	done

# The extra rule set in deep mode keeps M2.c1 markers inside the kit's 2P SRAM cell (in
# RM_IHPSG13_2P_ROWDEC7), where the same deck in flat mode finds none. Both modes run here on
# the final GDS cut down to the layers that the rule reads (Metal2, Via1, the SRAM marker and
# EdgeSeal), one core each; the check fails unless flat mode ends with no M2.c1 marker.
KIT_DRC_MODES_DIR = $(KIT_DRC_DIR)/m2_modes
KIT_DRC_MODES_INPUT ?= $(FINAL_GDS)
KIT_DRC_MODES_LAYERS = 10/0 19/0 25/0 39/0
.PHONY: kit-drc-m2-modes kit-drc-m2-modes-bad kit-drc-summary-cell
kit-drc-m2-modes:
	rm -rf $(KIT_DRC_MODES_DIR) && mkdir -p $(KIT_DRC_MODES_DIR)
	python3 scripts/gds_layers.py $(KIT_DRC_MODES_INPUT) $(KIT_DRC_MODES_DIR)/layers.gds --keep $(KIT_DRC_MODES_LAYERS)
	for mode in deep flat; do \
	  klayout -b -r $(KIT_DRC_DECKS)/rule_decks/sg13g2_maximal.drc -rd threads=1 -rd run_mode=$$mode $(KIT_DRC_SWITCHES) \
	    -rd input=$(abspath $(KIT_DRC_MODES_DIR))/layers.gds -rd report=$(abspath $(KIT_DRC_MODES_DIR))/$$mode.lyrdb \
	    -rd log=$(abspath $(KIT_DRC_MODES_DIR))/$$mode.log > $(KIT_DRC_MODES_DIR)/$$mode.out 2>&1 & \
	done; wait
	@for mode in deep flat; do \
	  grep -q 'completed in' $(KIT_DRC_MODES_DIR)/$$mode.out || { echo "FAIL the $$mode run did not finish"; exit 1; }; \
	  line=$$(grep -h '^Rule M2.c1:' $(KIT_DRC_MODES_DIR)/$$mode.out); \
	  test -n "$$line" || { echo "FAIL the $$mode run printed no M2.c1 line"; exit 1; }; \
	  echo "$$mode: $$line, $$(grep -ho 'completed in [0-9.]* seconds' $(KIT_DRC_MODES_DIR)/$$mode.out)"; \
	done
	@grep -q '^Rule M2.c1: 0 error' $(KIT_DRC_MODES_DIR)/flat.out || { echo "FAIL M2.c1 markers in flat mode"; exit 1; }
	@echo "pass M2.c1 clean in flat mode on the final layout's Metal2, Via1, SRAM and EdgeSeal layers"

# a Via1 flush with a Metal2 line end must fail in both modes
kit-drc-m2-modes-bad:
	@mkdir -p $(KIT_DRC_DIR)
	! $(MAKE) --no-print-directory kit-drc-m2-modes KIT_DRC_MODES_INPUT=tests/cases/seal_corner_close_via.txt \
	  KIT_DRC_MODES_DIR=$(KIT_DRC_DIR)/m2_modes_bad KIT_DRC_MODES_LAYERS="10/0 19/0" > $(KIT_DRC_DIR)/m2_modes_bad.log 2>&1
	grep '^flat: Rule M2.c1: 1 error' $(KIT_DRC_DIR)/m2_modes_bad.log
	grep '^FAIL M2.c1 markers in flat mode' $(KIT_DRC_DIR)/m2_modes_bad.log

# a deep-mode marker kept in a kit cell must be placed on the die through its cell's reference
# and counted to the SRAM under it, not read in the cell's own coordinates
kit-drc-summary-cell:
	! python3 scripts/drc_summary.py tests/cases/kit_drc_cell tests/cases/kit_drc_cell/die.txt --places M2.c1 \
	  > $(CHECKS_BUILD)/kit_drc_cell.log
	grep '^FAIL *M2.c1 *1 in RM_IHPSG13_2P_512x32_c2_bm_bist *first at (762.25, 1885.37) in RM_IHPSG13_2P_ROWDEC7' \
	  $(CHECKS_BUILD)/kit_drc_cell.log
	grep '^place *M2.c1 *in RM_IHPSG13_2P_ROWDEC7:r0 (9.51, 5.14; 9.70, 5.33), on the top at (762.25, 1885.37)' \
	  $(CHECKS_BUILD)/kit_drc_cell.log

# The kit's 2P SRAM as shipped, alone and with itself as the top, through the extra rule set in
# both modes, one core each. It reports every M2.c1 marker in the cell that holds it, to be set
# beside the chip's. Markers do not fail it, but a run that did not end or a report that cannot
# be read does. KIT_DRC_MACRO_LAYERS cuts the macro to those layers first.
KIT_DRC_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_DRC_MACRO_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(KIT_DRC_MACRO).gds
KIT_DRC_MACRO_DIR = $(KIT_DRC_DIR)/macro_2p
KIT_DRC_MACRO_LAYERS =
KIT_DRC_MACRO_INPUT = $(if $(KIT_DRC_MACRO_LAYERS),$(KIT_DRC_MACRO_DIR)/layers.gds,$(KIT_DRC_MACRO_GDS))
.PHONY: kit-drc-macro kit-drc-macro-summary
kit-drc-macro:
	test -f $(KIT_DRC_MACRO_GDS) || { echo "FAIL $(KIT_DRC_MACRO_GDS) is missing"; exit 1; }
	rm -rf $(KIT_DRC_MACRO_DIR) && mkdir -p $(KIT_DRC_MACRO_DIR)/deep $(KIT_DRC_MACRO_DIR)/flat
	$(if $(KIT_DRC_MACRO_LAYERS),python3 scripts/gds_layers.py $(KIT_DRC_MACRO_GDS) $(KIT_DRC_MACRO_INPUT) --keep $(KIT_DRC_MACRO_LAYERS))
	sha256sum $(KIT_DRC_MACRO_INPUT) > $(KIT_DRC_MACRO_DIR)/input.sha256
	for mode in deep flat; do \
	  klayout -b -rm $(abspath scripts/stdout_sync.rb) -r $(KIT_DRC_DECKS)/rule_decks/sg13g2_maximal.drc -rd threads=1 -rd run_mode=$$mode \
	    $(subst topcell=hakodate_clu,topcell=$(KIT_DRC_MACRO),$(KIT_DRC_SWITCHES)) -rd input=$(abspath $(KIT_DRC_MACRO_INPUT)) \
	    -rd report=$(abspath $(KIT_DRC_MACRO_DIR))/$$mode/sg13g2_maximal.lyrdb \
	    -rd log=$(abspath $(KIT_DRC_MACRO_DIR))/$$mode/sg13g2_maximal.log > $(KIT_DRC_MACRO_DIR)/$$mode/run.out 2>&1 & \
	done; wait
	$(MAKE) --no-print-directory kit-drc-macro-summary

kit-drc-macro-summary:
	@for mode in deep flat; do \
	  run=$(KIT_DRC_MACRO_DIR)/$$mode; \
	  python3 scripts/drc_summary.py $$run $(KIT_DRC_MACRO_INPUT) --places M2.c1 > $$run/summary.txt 2>&1; \
	  grep -q '^[0-9]* reports, ' $$run/summary.txt || { cat $$run/summary.txt; echo "FAIL the $$mode report was not read"; exit 1; }; \
	  line=$$(grep -h '^Rule M2.c1:' $$run/run.out); \
	  test -n "$$line" || { echo "FAIL the $$mode run printed no M2.c1 line"; exit 1; }; \
	  echo "$$mode: $$line, $$(grep -c '^place *M2.c1 ' $$run/summary.txt) in its report"; \
	  grep -E '^(part|place|FAIL|allowed) ' $$run/summary.txt | sed -E "s/^(FAIL|allowed) +/markers /; s/^/$$mode: /"; \
	done

# the geometry comparison of two GDS files: equal shapes written at another time are the same
# layout, and one shape moved by 5 nm must fail
.PHONY: gds-same-bad
gds-same-bad:
	rm -rf $(CHECKS_BUILD)/gds_same && python3 tests/cases/gds_pair.py $(CHECKS_BUILD)/gds_same
	! cmp -s $(CHECKS_BUILD)/gds_same/a.gds $(CHECKS_BUILD)/gds_same/b.gds
	python3 scripts/gds_same.py $(CHECKS_BUILD)/gds_same/a.gds $(CHECKS_BUILD)/gds_same/b.gds
	$(call expect_failure,python3 scripts/gds_same.py $(CHECKS_BUILD)/gds_same/a.gds $(CHECKS_BUILD)/gds_same/c.gds,^FAIL different layout:)

# the kit's seal ring alone, at the die size from the seal step, through the same corner check
.PHONY: seal-ring-drc
seal-ring-drc:
	rm -rf $(SEAL_CORNER_DIR)_ring && mkdir -p $(SEAL_CORNER_DIR)_ring
	printf 'HEADER 600\nBGNLIB\nLIBNAME LIB\nUNITS 0.001 1e-09\nBGNSTR\nSTRNAME $(DESIGN)\nENDSTR\nENDLIB\n' \
	  > $(SEAL_CORNER_DIR)_ring/empty.txt
	$(KLAYOUT_KIT) -rd input=$(SEAL_CORNER_DIR)_ring/empty.txt -rd output=$(SEAL_CORNER_DIR)_ring/sealed.gds \
	  -rd top=$(DESIGN) -rd def_file=tests/cases/seal_corner_die.def -rd stage=seal -r flow/seal_and_fill.py \
	  > $(SEAL_CORNER_DIR)_ring/seal.log 2>&1
	$(SEAL_CORNER_DRC) --out $(SEAL_CORNER_DIR)_ring $(SEAL_CORNER_DIR)_ring/sealed.gds -- $(KIT_DRC_SWITCHES) \
	  > $(SEAL_CORNER_DIR)_ring/summary.log 2>&1; status=$$?; cat $(SEAL_CORNER_DIR)_ring/summary.log; exit $$status

# The same SRAM twice under one top, upright and mirrored as on the die, cut to Metal2, Via1 and
# the SRAM marker: deep mode marks M2.c1 where the kit's row decoder and its DEC04 child draw
# one via pair twice, and flat mode marks nothing. This is the evidence for the name in
# KIT_DRC_ALLOWED, so the target fails unless deep mode finds markers there and flat mode none.
KIT_DRC_PAIR_DIR = $(KIT_DRC_DIR)/macro_pair
.PHONY: kit-drc-macro-pair
kit-drc-macro-pair:
	test -f $(KIT_DRC_MACRO_GDS) || { echo "FAIL $(KIT_DRC_MACRO_GDS) is missing"; exit 1; }
	rm -rf $(KIT_DRC_PAIR_DIR) && mkdir -p $(KIT_DRC_PAIR_DIR)/deep $(KIT_DRC_PAIR_DIR)/flat
	python3 scripts/kit_macro_pair.py $(KIT_DRC_MACRO_GDS) $(KIT_DRC_PAIR_DIR)/pair.gds --macro $(KIT_DRC_MACRO) \
	  --top $(DESIGN) --keep 10/0 19/0 25/0
	for mode in deep flat; do \
	  klayout -b -r $(KIT_DRC_DECKS)/rule_decks/sg13g2_maximal.drc -rd threads=1 -rd run_mode=$$mode $(KIT_DRC_SWITCHES) \
	    -rd input=$(abspath $(KIT_DRC_PAIR_DIR))/pair.gds -rd report=$(abspath $(KIT_DRC_PAIR_DIR))/$$mode/sg13g2_maximal.lyrdb \
	    -rd log=$(abspath $(KIT_DRC_PAIR_DIR))/$$mode/sg13g2_maximal.log > $(KIT_DRC_PAIR_DIR)/$$mode/run.out 2>&1 & \
	done; wait
	for mode in deep flat; do \
	  python3 scripts/drc_summary.py $(KIT_DRC_PAIR_DIR)/$$mode $(KIT_DRC_PAIR_DIR)/pair.gds --places M2.c1 \
	    > $(KIT_DRC_PAIR_DIR)/$$mode/summary.txt 2>&1; \
	  grep -q '^[0-9]* reports, ' $(KIT_DRC_PAIR_DIR)/$$mode/summary.txt || { echo "FAIL the $$mode report was not read"; exit 1; }; \
	  echo "$$mode: $$(grep -h '^Rule M2.c1:' $(KIT_DRC_PAIR_DIR)/$$mode/run.out)"; \
	  grep '^place *M2.c1 ' $(KIT_DRC_PAIR_DIR)/$$mode/summary.txt | sed "s/^/$$mode: /"; \
	done
	grep -q '^place *M2.c1 *in RM_IHPSG13_2P_ROWDEC7' $(KIT_DRC_PAIR_DIR)/deep/summary.txt
	! grep -q '^place *M2.c1 ' $(KIT_DRC_PAIR_DIR)/flat/summary.txt
