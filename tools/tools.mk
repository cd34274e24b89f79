GATESYN = gatesyn
EQCHECK = eqcheck
export OPENROAD_EXE = $(shell command -v laypnr)
# estimates from the extraction rules in every step of the flow
export LAYER_PARASITICS_FILE = $(abspath tools/parasitics.tcl)
TOOL_HOOKS = tools/parasitics.tcl
SYNTH_THREADS = 8

# synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth.sha tools/synth.tcl
	@mkdir -p $(@D)
	rm -rf $(SYNTH_DIR)/stages.tmp
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DESIGN_NAME=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages.tmp SYNTH_NETLIST=$@.tmp \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	mv $(SYNTH_DIR)/stages.tmp $(SYNTH_DIR)/stages
	mv $@.tmp $@

# equivalence of the placed netlist with the RTL, in functional mode
comma := ,
space := $(subst ,, )
EQ_DIR = $(realpath $(FLOW_BUILD))/equivalence
EQ_IO_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQ_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
          $(SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# The pads are given as plain buffers, because the checker takes the Liberty pads for boxes,
# and scan_en and test_mode would then not reach the scan flops and muxes as constants.
EQ_DB ?= $(PLACED_ODB)
EQ_DEPENDS ?= $(PLACED_DEF)
.PHONY: equivalence
equivalence: $(EQ_DEPENDS)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	FLOW_DB=$(EQ_DB) FLOW_NETLIST=$(EQ_DIR)/in/placed.v $(OPENROAD_EXE) -exit -no_init flow/write_netlist.tcl \
	  > $(EQ_DIR)/write_netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS) $(EQ_IO_LIB)) -o $(EQ_DIR)/in/ref.v \
	  --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	printf '%s\n' \
	  "module sg13g2_IOPadIn (input pad, output p2c, inout iovdd, iovss, vdd, vss); assign p2c = pad; endmodule" \
	  "module sg13g2_IOPadOut16mA (input c2p, output pad, inout iovdd, iovss, vdd, vss); assign pad = c2p; endmodule" \
	  "module sg13g2_IOPadVdd (inout iovdd, iovss, vdd, vss); endmodule" \
	  "module sg13g2_IOPadVss (inout iovdd, iovss, vdd, vss); endmodule" \
	  "module sg13g2_IOPadIOVdd (inout iovdd, iovss, vdd, vss); endmodule" \
	  "module sg13g2_IOPadIOVss (inout iovdd, iovss, vdd, vss); endmodule" > $(EQ_DIR)/in/pads.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/pads.v', 'in/ref.v.boxes']" \
	  "  - ['in/placed.v', 'in/pads.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, rx_clk, spi_sck]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: report.json" \
	  "budget_wall_s: 1800" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep Verdict eqcheck.log; exit $$status

# coupling on the nets into set and reset pins and on the reset trees, from the router's extraction
# of the final layout; fails on a clear tree from a pad without its wiring rule
CLEAR_NETS_DB ?= $(FINAL_DIR)/$(DESIGN).odb
CLEAR_NETS_REPORT ?= $(FLOW_BUILD)/clear_nets.rpt
.PHONY: clear-nets clear-nets-bad clear-noise-log clear-noise-log-bad
clear-nets:
	FLOW_LIBS="$(SLOW_LIBS)" FLOW_DB=$(CLEAR_NETS_DB) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	FLOW_REPORT=$(CLEAR_NETS_REPORT) CLEAR_NETS_FAULT=$(CLEAR_NETS_FAULT) $(OPENROAD_EXE) -exit -no_init -threads 4 tools/clear_nets.tcl \
	  > $(CLEAR_NETS_REPORT:.rpt=.log) 2>&1; status=$$?; \
	  grep -E '^(clear trees|other nets|synchronous|FAIL|worst-sync)' $(CLEAR_NETS_REPORT) ; \
	  grep -E 'ERROR' $(CLEAR_NETS_REPORT:.rpt=.log); exit $$status

# the router's repair warns when switching neighbours could flip a net ahead of set or reset pins
# (RSZ-9971); no stage's log may carry it
CLEAR_NOISE_LOGS ?= $(wildcard $(FLOW_BUILD)/*.log $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/$(DESIGN)/base/*.log)
clear-noise-log:
	@test -n "$(filter %eco_func.log %eco_func_release_1.0.log,$(CLEAR_NOISE_LOGS))" || { echo "FAIL no ECO log among the logs"; exit 1; }
	@found=$$(grep -l 'RSZ-9971' $(CLEAR_NOISE_LOGS)); \
	  if [ -n "$$found" ]; then grep -H 'RSZ-9971' $$found | sed 's/^/FAIL /'; exit 1; fi; \
	  echo "pass $(words $(CLEAR_NOISE_LOGS)) stage logs, none warns of coupling ahead of set or reset pins"

# both checks must fail on a bad input: the release 1.0 ECO log, and a clear net whose rule is dropped
clear-noise-log-bad:
	! $(MAKE) --no-print-directory clear-noise-log CLEAR_NOISE_LOGS=tools/logs/eco_func_release_1.0.log

clear-nets-bad:
	! $(MAKE) --no-print-directory clear-nets CLEAR_NETS_FAULT=1 CLEAR_NETS_REPORT=$(FLOW_BUILD)/clear_nets_bad.rpt
	grep -q '^FAIL .* has no async_clear_2s rule' $(FLOW_BUILD)/clear_nets_bad.rpt

# what the coupling warning follows: one session per probe on the final database (tools/clear_noise_probe.tcl)
CLEAR_NOISE_PROBES = none driver drive0 load neighbours no_bond constant couplings
clear-noise-probe:
	@mkdir -p $(FLOW_BUILD)/clear_noise_probe
	@for probe in $(CLEAR_NOISE_PROBES); do \
	  FLOW_SLOW_LIBS="$(SLOW_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" FLOW_DB=$(CLEAR_NETS_DB) FLOW_SDC=$(abspath constraints/func.sdc) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLOW_REPORTS=$(FLOW_BUILD)/clear_noise_probe PROBE=$$probe \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 tools/clear_noise_probe.tcl > $(FLOW_BUILD)/clear_noise_probe/$$probe.log 2>&1 \
	    || { echo "$$probe: FAIL, see $(FLOW_BUILD)/clear_noise_probe/$$probe.log"; exit 1; }; \
	  line=$$(grep -h 'RSZ-9971' $(FLOW_BUILD)/clear_noise_probe/$$probe.log); \
	  grep -q '^PROBE '$$probe $(FLOW_BUILD)/clear_noise_probe/$$probe.log || { echo "$$probe: FAIL, the repair did not run"; exit 1; }; \
	  echo "$$probe: $${line:-no warning}"; \
	done

# the nets that the functional ECO's first repair finds into or over the SRAMs (RSZ-9972), on the
# routed database that the ECO starts from, and what the repair changes on each (tools/sharp_edges_probe.tcl)
SHARP_EDGES_DIR = $(FLOW_BUILD)/sharp_edges
.PHONY: sharp-edges-probe
sharp-edges-probe: $(ROUTED_DEF)
	@mkdir -p $(SHARP_EDGES_DIR)
	@FLOW_SLOW_LIBS="$(SLOW_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" FLOW_DB=$(ROUTED_ODB) FLOW_SDC=$(abspath constraints/func.sdc) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLOW_REPORTS=$(SHARP_EDGES_DIR) \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 tools/sharp_edges_probe.tcl > $(SHARP_EDGES_DIR)/probe.log 2>&1 \
	  || { echo "FAIL sharp-edges-probe, see $(SHARP_EDGES_DIR)/probe.log"; exit 1; }
	@grep -q '^CHANGES ' $(SHARP_EDGES_DIR)/probe.log || { echo "FAIL sharp-edges-probe printed no table"; exit 1; }
	@grep -E 'RSZ-9972|^CHANGE|^SRAM (before|after) [0-9]' $(SHARP_EDGES_DIR)/probe.log | cut -c1-220
