POPPY ?= poppy
SIM_THREADS ?= 2
SCAN_BUILD = build/checks/scan
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS = $(addprefix $(KIT_VERILOG)/sg13g2_sram/verilog/, \
              RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# the routed netlist once it exists, else the placed one, whose chains are stitched
SCAN_PLACED_ODB = build/flow/hakodate_clu.placed.odb
SCAN_PLACED_NETLIST = $(SCAN_BUILD)/hakodate_clu/placed.v
SCAN_NETLIST = $(firstword $(wildcard build/flow/final/hakodate_clu.v) $(SCAN_PLACED_NETLIST))

$(SCAN_PLACED_NETLIST): $(SCAN_PLACED_ODB)
	@mkdir -p $(@D)
	FLOW_DB=$< FLOW_NETLIST=$@ $(or $(OPENROAD_EXE),laypnr) -exit -no_init flow/write_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }

# run NAME NETLIST EXTRA_MODELS: trace the chains, then shift through them
define scan_run
	@mkdir -p $(SCAN_BUILD)/$(1)
	python3 scripts/scan_chains.py $(2) --include $(SCAN_BUILD)/$(1)/scan_chains.svh \
	  --list $(SCAN_BUILD)/$(1)/chains.txt | tee $(SCAN_BUILD)/$(1)/chains.log
	cd $(SCAN_BUILD)/$(1) && $(POPPY) sim --threads $(SIM_THREADS) -nospecify -I . \
	  $(CELL_MODELS) $(3) $(abspath $(2)) $(abspath tests/scan/scan_shift_tb.sv) --top scan_shift_tb \
	  > sim.log 2>&1; status=$$?; grep -E '^chain|PASS|FAIL|ERROR' sim.log | tail -12; exit $$status
endef

.PHONY: scan-sim scan-sim-tiny scan-sim-fault
scan-sim: $(SCAN_NETLIST)
	$(call scan_run,hakodate_clu,$(SCAN_NETLIST),$(SRAM_MODELS))

scan-sim-tiny:
	$(call scan_run,tiny,tests/cases/scan_tiny.v,)

# a flop whose scan enable is tied low must break its chain
scan-sim-fault:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim-tiny-enable-tied
	grep -q 'FAIL scan shift' $(SCAN_BUILD)/enable_tied/sim.log

.PHONY: scan-sim-tiny-enable-tied
scan-sim-tiny-enable-tied:
	$(call scan_run,enable_tied,tests/cases/scan_enable_tied.v,)
