ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# the patched copy of the RTL, testbench and models; the frozen files stay as they are
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet --forward -p1 -d $(ECO_SRC) < $$patch || exit 1; done

# the patched RTL, synthesized as the frozen design was, in a build folder of its own
ECO_FLOW = build/eco/flow
ECO_RTL = $(ECO_SRC)/rtl/clu_pkg.sv $(sort $(filter-out %/clu_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

.PHONY: eco-synth
eco-synth: eco-src
	$(ECO_MAKE) synth

# the metal-only change on release 1.0.3's final database: spares rewired, touched nets rerouted
# Release 1.0.3's files are named by their own paths, because the change's checks run the frozen
# design's targets with FINAL_DEF and FINAL_DIR pointing at the change's layout.
ECO_START = build/flow/final
ECO_REPORTS = $(ECO_FLOW)/metal
ECO_ROUTED_ODB = $(ECO_FLOW)/$(DESIGN).metal.odb
ECO_STAMPS = $(ECO_FLOW)/stamps
inputs_metal = $(ECO_START)/$(DESIGN).def $(ECO_START)/$(DESIGN).sdc eco/metal_patch.tsv flow/metal_eco.tcl flow/via_resistance.tcl $(TOOL_HOOKS)
settings_metal = $(SLOW_LIBS) $(FAST_LIBS)

$(ECO_STAMPS)/metal.sha: $(inputs_metal) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_metal); echo '$(settings_metal)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal inputs changed"; fi

.PHONY: eco-metal
eco-metal: $(ECO_ROUTED_ODB)
$(ECO_ROUTED_ODB): $(ECO_STAMPS)/metal.sha
	mkdir -p $(ECO_REPORTS)
	$(ECO_RUN) FLOW_REPORTS=$(ECO_REPORTS) FLOW_SDC=$(abspath constraints/func.sdc) FLOW_DB=$(ECO_START)/$(DESIGN).odb \
	  FLOW_PATCH=eco/metal_patch.tsv FLOW_ECO_DB=$@.tmp \
	  $(OPENROAD_EXE) -exit -no_init -threads 8 flow/metal_eco.tcl > $(ECO_FLOW)/metal.log 2>&1 || { tail -30 $(ECO_FLOW)/metal.log; exit 1; }
	mv $@.tmp $@

# the changed layout's netlist against the patched RTL, as the placed netlist is checked
.PHONY: eco-equivalence
eco-equivalence: $(ECO_ROUTED_ODB)
	$(ECO_MAKE) equivalence EQ_DB=$(abspath $(ECO_ROUTED_ODB)) EQ_DEPENDS=

# final views of the changed layout as a flow variant of its own, then seal ring and fill as for release 1.0.3
ECO_FINAL = $(ECO_FLOW)/final
ECO_FINAL_DEF = $(ECO_FINAL)/$(DESIGN).def
ECO_FINAL_GDS = $(ECO_FINAL)/$(DESIGN).gds
ECO_ORFS_WORK = $(abspath $(ECO_FLOW))/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
           WORK_HOME=$(ECO_ORFS_WORK) FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_VARIANT=eco NUM_CORES=8 \
           DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco-final eco-gds
eco-final: $(ECO_FINAL_DEF)
eco-gds: $(ECO_FINAL_GDS)

# The checks' make calls set ECO_CHECKING, so that no rule of theirs can rebuild the views that
# they read: sub-makes do not inherit -o, and the frozen design's GDS stamp takes release
# 1.0.3's inputs there.
ifndef ECO_CHECKING
$(ECO_FINAL_DEF): $(ECO_ROUTED_ODB)
	rm -rf $(ECO_ORFS_RESULTS) && mkdir -p $(ECO_ORFS_RESULTS)
	cp $(ECO_ROUTED_ODB) $(ECO_ORFS_RESULTS)/6_1_fill.odb
	cp $(ECO_START)/$(DESIGN).sdc $(ECO_ORFS_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/$(DESIGN).sdc $(ECO_ORFS_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds > $(ECO_FLOW)/final.log 2>&1 || { tail -30 $(ECO_FLOW)/final.log; exit 1; }
	mkdir -p $(ECO_FINAL)
	cp $(ECO_ORFS_RESULTS)/6_final.odb $(ECO_FINAL)/$(DESIGN).odb
	cp $(ECO_ORFS_RESULTS)/6_final.v $(ECO_FINAL)/$(DESIGN).v
	cp $(ECO_ORFS_RESULTS)/6_final.sdc $(ECO_FINAL)/$(DESIGN).sdc
	cp $(ECO_ORFS_RESULTS)/6_final.def $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/seal_and_fill.py
	mkdir -p $(ECO_FLOW)/fill
	$(KLAYOUT_KIT) -rd input=$(ECO_ORFS_RESULTS)/6_final.gds -rd output=$(ECO_FLOW)/fill/sealed.gds -rd top=$(DESIGN) \
	  -rd def_file=$(ECO_FINAL_DEF) -rd stage=seal -r flow/seal_and_fill.py > $(ECO_FLOW)/fill/seal.log 2>&1
	$(KLAYOUT_KIT) -rd output_file=$(ECO_FLOW)/fill/metal.gds -rd no_activ -rd no_metal \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py $(ECO_FLOW)/fill/sealed.gds > $(ECO_FLOW)/fill/metal.log 2>&1
	$(KLAYOUT_KIT) -rd input=$(ECO_FLOW)/fill/metal.gds -rd output=$@.tmp -rd top=$(DESIGN) \
	  -rd def_file=$(ECO_FINAL_DEF) -rd stage=fill -r flow/seal_and_fill.py > $(ECO_FLOW)/fill/fill.log 2>&1
	mv $@.tmp $@
endif

# the sorter model with the new jump rule, at the smallest delays that step back under the old rule
# Each size runs twice: the new rule must find nothing, and the old rule, put back by sed, must
# find released times going back.
ECO_MODEL_BUILD = $(CURDIR)/build/eco/model
ECO_MODEL_SIZES = 3:2 4:3
ECO_MODEL_OLD_RULE = s/base := (input_time + TIME_SPACE - jump_margin()) % TIME_SPACE;/base := (input_time + TIME_SPACE - DELAY) % TIME_SPACE;/

.PHONY: eco-model
eco-model: eco-src
	mkdir -p $(ECO_MODEL_BUILD)
	for size in $(ECO_MODEL_SIZES); do \
	  buckets=$${size%:*}; delay=$${size#*:}; \
	  for rule in new old; do \
	    name=sorter_b$${buckets}_d$${delay}_$$rule; \
	    sed -e "s/^  BUCKETS: 4;/  BUCKETS: $$buckets;/" -e "s/^  DELAY: 1;/  DELAY: $$delay;/" $(ECO_SRC)/model/murphi/sorter.m > $(ECO_MODEL_BUILD)/$$name.m; \
	    if [ $$rule = old ]; then sed -i '$(ECO_MODEL_OLD_RULE)' $(ECO_MODEL_BUILD)/$$name.m; fi; \
	    grep -q "^  BUCKETS: $$buckets;" $(ECO_MODEL_BUILD)/$$name.m && grep -q "^  DELAY: $$delay;" $(ECO_MODEL_BUILD)/$$name.m || { echo "$$name: sizes not set"; exit 1; }; \
	    if [ $$rule = old ] && grep -q 'jump_margin())' $(ECO_MODEL_BUILD)/$$name.m; then echo "$$name: old rule not set"; exit 1; fi; \
	    rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(ECO_MODEL_BUILD)/$$name.c $(ECO_MODEL_BUILD)/$$name.m || exit 1; \
	    gcc $(MODEL_CFLAGS) -o $(ECO_MODEL_BUILD)/$$name.check $(ECO_MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	    timeout $(MODEL_TIMEOUT) $(ECO_MODEL_BUILD)/$$name.check > $(ECO_MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	    if [ $$rule = new ]; then \
	      grep -q 'No error found' $(ECO_MODEL_BUILD)/$$name.log || { echo "$$name: exit $$status"; tail -30 $(ECO_MODEL_BUILD)/$$name.log; exit 1; }; \
	      echo "$$name: $$(grep -A2 'State Space Explored' $(ECO_MODEL_BUILD)/$$name.log | tail -1 | tr -s ' \t' ' ')"; \
	    else \
	      grep -q 'released time went backwards' $(ECO_MODEL_BUILD)/$$name.log || { echo "$$name: the step-back was not found (exit $$status)"; tail -5 $(ECO_MODEL_BUILD)/$$name.log; exit 1; }; \
	      echo "$$name: step-back found, $$(grep -A2 'error trace for the error' $(ECO_MODEL_BUILD)/$$name.log | tail -1 | tr -s ' \t' ' ')"; \
	    fi; \
	  done; \
	done

# the changed layout's views and checks: the frozen design's targets on the variant's files
ECO_SIGNOFF_CONFIG = signoff/hakodate_clu-eco.toml
ECO_SIGNOFF_OUT = build/signoff/hakodate_clu-eco
ECO_CHECKS = build/eco/checks
ECO_VIEWS = ECO_CHECKING=1 inputs_gds="$(ECO_START)/$(DESIGN).def flow/seal_and_fill.py" FINAL_DIR=$(ECO_FINAL) FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) \
            HANDOFF_DIR=build/eco/handoff CHECKS_BUILD=$(ECO_CHECKS) \
            SIGNOFF_IR=$(ECO_SIGNOFF_OUT)/ir SIGNOFF_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
            SIGNOFF_LAYOUT=$(ECO_SIGNOFF_OUT)/layout/final.def SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json \
            SCAN_BUILD=$(ECO_CHECKS)/scan SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v \
            XPROP_BUILD=$(ECO_CHECKS)/xprop XPROP_NETLIST=$(ECO_FINAL)/$(DESIGN).v XPROP_RTL="$(ECO_RTL)" \
            FINAL_SIM_BUILD=$(ECO_CHECKS)/bist_final FINAL_SIM_NETLIST=$(ECO_FINAL)/$(DESIGN).v \
            CLEAR_NETS_REPORT=$(ECO_CHECKS)/clear_nets.rpt \
            CLEAR_NOISE_LOGS="$(CLEAR_NOISE_LOGS) $(wildcard $(ECO_FLOW)/*.log $(ECO_ORFS_WORK)/logs/ihp-sg13g2/$(DESIGN)/eco/*.log)"
ECO_SUBMAKE = $(MAKE) --no-print-directory -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_GDS) $(ECO_VIEWS)

.PHONY: eco-handoff eco-signoff-run eco-own-checks eco-layers eco-signoff eco-bench
eco-handoff: $(ECO_FINAL_GDS)
	$(ECO_SUBMAKE) handoff

eco-signoff-run: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) -j 10 --record --out $(ECO_SIGNOFF_OUT)

# the lock, patched design and bench, as CI runs them
eco-bench: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/eco-bench

eco-own-checks:
	$(ECO_SUBMAKE) own-checks

# masks: every layer of the two GDS files, where only Metal1 to Metal5 and Via1 to Via4 may change
ECO_MASKS = 8 19 10 29 30 49 50 66 67
eco-layers: $(ECO_FINAL_GDS)
	python3 scripts/gds_layer_diff.py $(ECO_START)/$(DESIGN).gds $(ECO_FINAL_GDS) --may-change $(ECO_MASKS) > $(ECO_FLOW)/layers.log; \
	  status=$$?; grep -v ' same$$' $(ECO_FLOW)/layers.log; exit $$status

gds-layer-diff-bad:
	rm -rf $(CHECKS_BUILD)/gds_layers && python3 tests/cases/gds_layer_pair.py $(CHECKS_BUILD)/gds_layers
	python3 scripts/gds_layer_diff.py $(CHECKS_BUILD)/gds_layers/before.gds $(CHECKS_BUILD)/gds_layers/metal.gds --may-change 8 10 19
	$(call expect_failure,python3 scripts/gds_layer_diff.py $(CHECKS_BUILD)/gds_layers/before.gds $(CHECKS_BUILD)/gds_layers/base.gds --may-change 8 10 19,^layer   1/0   FAIL changed)

# release 1.1 after release 1.0.3: the change, its views, the sign-off and the own checks
eco-signoff: eco-synth
	@status=0; \
	for step in eco-gds eco-equivalence eco-layers eco-handoff eco-signoff-run eco-paths eco-own-checks eco-model eco-case-frozen; do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || { status=1; echo "failed: $$step"; }; \
	done; exit $$status

# the new case on release 1.0.3's RTL with the patched bench and model: it must fail there
ECO_BENCH_FROZEN = build/eco/bench_frozen
ECO_BENCH_FILES = $(ECO_SRC)/model/clu_ref_pkg.sv $(addprefix $(ECO_SRC)/tb/,$(notdir $(sort $(wildcard tb/*.sv))))
.PHONY: eco-case-frozen
eco-case-frozen: eco-src
	$(MAKE) --no-print-directory BENCH_BUILD=$(ECO_BENCH_FROZEN) BENCH_FILES="$(ECO_BENCH_FILES)" \
	  $(ECO_BENCH_FROZEN)/verilator/Vhakodate_clu_tb
	$(ECO_BENCH_FROZEN)/verilator/Vhakodate_clu_tb +test=jump_margin +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_FROZEN)/jump_margin.log 2>&1; \
	  grep -E '^ERROR|^test jump_margin' $(ECO_BENCH_FROZEN)/jump_margin.log | head -6; \
	  grep -q '^test jump_margin: [1-9][0-9]* errors' $(ECO_BENCH_FROZEN)/jump_margin.log && \
	  grep -q 'BENCH FAIL' $(ECO_BENCH_FROZEN)/jump_margin.log && ! grep -qx 'BENCH PASS' $(ECO_BENCH_FROZEN)/jump_margin.log

# the spare table of release 1.1, with the nets of the spares that the change uses
.PHONY: eco-spare-table
eco-spare-table:
	python3 scripts/spare_report.py $(ECO_FINAL_DEF) -o doc/spare_cells.rst

# the changed paths' slack at slow and fast on the sign-off's parasitics of the changed layout
.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_CHECKS)/eco_paths
	@for corner in slow fast; do \
	  spef=$$(ls $(ECO_SIGNOFF_OUT)/parasitics/$$corner*.spef 2>/dev/null | head -1); \
	  test -n "$$spef" || { echo "FAIL no $$corner parasitics in $(ECO_SIGNOFF_OUT)/parasitics"; exit 1; }; \
	  libs="$(SLOW_LIBS)"; test $$corner = fast && libs="$(FAST_LIBS)"; \
	  CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_DB=$(ECO_FINAL)/$(DESIGN).odb CHECK_SDC=constraints/func.sdc \
	  CHECK_SPEF=$$spef $(OPENROAD_EXE) -exit -no_init -threads 2 scripts/eco_paths.tcl > $(ECO_CHECKS)/eco_paths/$$corner.log 2>&1 \
	    || { grep -E 'FAIL|Error' $(ECO_CHECKS)/eco_paths/$$corner.log; exit 1; }; \
	  grep -E '^(slow|fast) ' $(ECO_CHECKS)/eco_paths/$$corner.log; \
	done

# the pictures of release 1.1's final layout
.PHONY: eco-pictures
eco-pictures:
	$(MAKE) --no-print-directory picture layout_picture FINAL_DEF=$(ECO_FINAL_DEF) \
	  -o $(ECO_FINAL_DEF) -W $(ECO_FINAL_DEF)

# the sorter's corner of release 1.1 with only the reconnected nets' wires
ECO_PICTURE = doc/images/eco_sorter.png
.PHONY: eco-picture-zoom
eco-picture-zoom:
	FLOW_DEF=$(ECO_FINAL_DEF) FLOW_PATCH=eco/metal_patch.tsv SRAM_LEF_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(ECO_PICTURE) \
	  openroad -no_init -exit flow/eco_picture.tcl > $(ECO_FLOW)/eco_picture.log 2>&1
