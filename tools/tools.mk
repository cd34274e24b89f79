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
.PHONY: equivalence
equivalence: $(PLACED_DEF)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	FLOW_DB=$(PLACED_ODB) FLOW_NETLIST=$(EQ_DIR)/in/placed.v $(OPENROAD_EXE) -exit -no_init flow/write_netlist.tcl \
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
