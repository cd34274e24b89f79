POPPY ?= poppy
SIM_THREADS ?= 2
XPROP_BUILD = build/checks/xprop
XPROP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XPROP_MODELS = $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(XPROP_KIT)/sg13g2_io/verilog/sg13g2_io.v \
               $(addprefix $(XPROP_KIT)/sg13g2_sram/verilog/, \
               RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# the design's file list, package first
XPROP_RTL = $(or $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null), \
                 rtl/clu_pkg.sv $(sort $(filter-out rtl/clu_pkg.sv,$(wildcard rtl/*.sv))))
XPROP_NETLIST = $(firstword $(wildcard build/flow/final/hakodate_clu.v build/flow/synth/hakodate_clu.v))

# run NAME SOURCES DEFINES: four-state from an unknown start, exit 1 on any $error or failed assertion
define xprop_run
	@mkdir -p $(XPROP_BUILD)/$(1)
	cd $(XPROP_BUILD)/$(1) && $(POPPY) sim --threads $(SIM_THREADS) -nospecify $(3) \
	  $(XPROP_MODELS) $(abspath $(2)) $(abspath tests/xprop/xprop_tb.sv) --top xprop_tb \
	  > sim.log 2>&1; status=$$?; grep -E 'PASS|FAIL|ERROR|assertion' sim.log | head -12; exit $$status
endef

.PHONY: xprop xprop-rtl xprop-netlist xprop-fault xprop-reset-stuck
xprop: xprop-rtl $(if $(XPROP_NETLIST),xprop-netlist)

xprop-rtl:
	$(call xprop_run,rtl,$(XPROP_RTL),)

xprop-netlist:
	@test -n "$(XPROP_NETLIST)" || { echo "FAIL no synthesized netlist"; exit 1; }
	$(call xprop_run,netlist,$(XPROP_NETLIST),-DNETLIST)

# a reset synchronizer that never asserts must leave control outputs unknown
xprop-fault:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xprop-reset-stuck
	grep -q 'FAIL xprop' $(XPROP_BUILD)/reset_stuck/sim.log

xprop-reset-stuck:
	$(call xprop_run,reset_stuck,$(subst rtl/reset_sync.sv,tests/xprop/reset_sync_stuck.sv,$(XPROP_RTL)),)
