POPPY ?= poppy
FINAL_SIM_BUILD = build/checks/bist_final
FINAL_SIM_THREADS = 8
FINAL_SIM_PERIOD_NS = 8.695
FINAL_SIM_NETLIST = build/flow/final/hakodate_clu.v
FINAL_SIM_SDF = $(HANDOFF_DIR)/hakodate_clu_slow.sdf
FINAL_SIM_BENCH = tests/final_netlist/bist_final_tb.sv
FINAL_SIM_MTM = max
# the ports that the bench ties for the whole run
FINAL_SIM_HELD = scan_en=0 test_mode=0

FINAL_SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FINAL_SIM_CELLS = $(FINAL_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(FINAL_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(FINAL_SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                  $(addprefix $(FINAL_SIM_KIT)/sg13g2_sram/verilog/, \
                  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  RM_IHPSG13_1P_64x64_c2_bm_bist.v)
FINAL_SIM_1P_CORE = $(FINAL_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# final_sim_timing_checks REPORT: each violation of the simulator's timing-check report with its pins,
# judged against the delay file and netlist of the run (tools/timing_checks.py); exit 1 on one not allowed
final_sim_timing_checks = python3 $(abspath tools/timing_checks.py) --report $(abspath $(1)) \
	  --sdf $(abspath $(FINAL_SIM_SDF)) --mtm $(FINAL_SIM_MTM) --netlist $(abspath $(FINAL_SIM_NETLIST)) \
	  --scope bist_final_tb.dut $(addprefix --held ,$(FINAL_SIM_HELD))

# final_sim_poppy DIR 1P_CORE_MODEL EXTRA: one run of the bench in DIR, with its timing-check report and log
final_sim_poppy = cd $(1) && rm -f timing_checks.tsv && $(POPPY) sim --threads $(FINAL_SIM_THREADS) --build-threads $(FINAL_SIM_THREADS) \
	  --timescale 1ns/1ps --seed 1 $(FINAL_SIM_CELLS) $(2) $(abspath $(FINAL_SIM_NETLIST) $(FINAL_SIM_BENCH)) $(3) \
	  --top bist_final_tb $(if $(3),--top tchk_probe) -sdf $(FINAL_SIM_MTM):bist_final_tb.dut=$(abspath $(FINAL_SIM_SDF)) \
	  -tchk_report timing_checks.tsv +period_ns=$(FINAL_SIM_PERIOD_NS) > sim.log 2>&1

# bist_final_run NAME 1P_CORE_MODEL: the BIST through SPI on the final netlist, timed by the slow corner's SDF
# Timing checks only report, and every violation is listed with its pins. The run fails on any violation
# other than a setup or hold miss on a synchronizer's first stage or on a scan input (SCD, SCE) of a flop
# whose SCE is held low by scan_en, which leave no unknown behind. Where the delay file cannot tell which
# pin of a flop a violation is on (equal limits on D and SCD), the bench runs a second time with a probe
# on those pins (probe/): its report must be the first run's, and the probe's events settle the pin.
define bist_final_run
	@mkdir -p $(FINAL_SIM_BUILD)/$(1)
	$(call final_sim_poppy,$(FINAL_SIM_BUILD)/$(1),$(2)); status=$$?; \
	  grep -E '^(\[sdf\]|\[tchk\]|clk period|BIST|macro|ERROR)' sim.log; \
	  $(call final_sim_timing_checks,$(FINAL_SIM_BUILD)/$(1)/timing_checks.tsv) --write-probe probe.sv > timing_checks.log 2>&1; checks=$$?; \
	  cat timing_checks.log; \
	  if test $$checks -eq 1 && grep -q '^  always' probe.sv; then \
	    echo "the verdict above is the first run's: D-or-SCD pins go to a second run with the probe, whose verdict counts"; \
	    mkdir -p probe && cd probe && cp ../probe.sv . && \
	    { $(call final_sim_poppy,.,$(2),$(abspath $(FINAL_SIM_BUILD)/$(1))/probe/probe.sv); }; probe_status=$$?; \
	    grep -E '^(\[tchk\]|BIST FINAL)' sim.log; \
	    if test $$probe_status -eq 0 && cmp -s timing_checks.tsv ../timing_checks.tsv; then \
	      echo "second run with the probe: the same timing-check report"; \
	      $(call final_sim_timing_checks,$(FINAL_SIM_BUILD)/$(1)/probe/timing_checks.tsv) \
	        --events $(abspath $(FINAL_SIM_BUILD)/$(1))/probe/pin_events.tsv > timing_checks.log 2>&1; checks=$$?; \
	      cat timing_checks.log; \
	    else echo "FAIL second run with the probe: exit $$probe_status, or its timing-check report differs"; checks=1; fi; \
	    cd ..; \
	  fi; \
	  test $$status -eq 0 && test $$checks -eq 0 && grep -q '^\[sdf\].*parse errors 0' sim.log \
	    && test $$(grep -c '^macro .* pass$$' sim.log) -eq 8 && grep -qx 'BIST FINAL PASS' sim.log
endef

.PHONY: bist-final bist-final-fault bist-final-stuck-bit bist-final-tchk-bad

bist-final: $(HANDOFF_SUMS)
	$(call bist_final_run,bist,$(FINAL_SIM_1P_CORE))

# bit 5 of the 64x64 macros' read data stuck at 0 must fail sums_ram and meta_ram
bist-final-fault:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bist-final-stuck-bit
	grep -q '^macro 6 .* FAIL$$' $(FINAL_SIM_BUILD)/stuck_bit/sim.log
	grep -q '^macro 7 .* FAIL$$' $(FINAL_SIM_BUILD)/stuck_bit/sim.log
	test $$(grep -c '^macro .* pass$$' $(FINAL_SIM_BUILD)/stuck_bit/sim.log) -eq 6

bist-final-stuck-bit: $(HANDOFF_SUMS)
	@mkdir -p $(FINAL_SIM_BUILD)/stuck_bit
	sed 's/^assign A_DOUT= *dr_r;/assign A_DOUT = {dr_r[P_DATA_WIDTH-1:6], 1'"'"'b0, dr_r[4:0]};/' $(FINAL_SIM_1P_CORE) \
	  > $(FINAL_SIM_BUILD)/stuck_bit/sram_1p_core_stuck.v
	grep -q "^assign A_DOUT = {dr_r" $(FINAL_SIM_BUILD)/stuck_bit/sram_1p_core_stuck.v
	$(call bist_final_run,stuck_bit,$(abspath $(FINAL_SIM_BUILD))/stuck_bit/sram_1p_core_stuck.v)

# a report with a setup miss on a register's D pin beside one on a synchronizer's first stage must fail
# the filter; the report is written from the run's own delay file, whose limits follow the layout
FINAL_SIM_TCHK_BAD = $(FINAL_SIM_BUILD)/tchk_bad/timing_checks.tsv
FINAL_SIM_TCHK_BAD_INSTANCES = u_core.u_csr_block.u_request_sync.first_stage$$_DFF_P_ u_core.u_link_rx.data_capture[9]$$_DFF_P_

bist-final-tchk-bad: $(HANDOFF_SUMS)
	@mkdir -p $(dir $(FINAL_SIM_TCHK_BAD))
	python3 tools/timing_checks.py --write-case $(FINAL_SIM_TCHK_BAD) --sdf $(FINAL_SIM_SDF) --mtm $(FINAL_SIM_MTM) \
	  --scope bist_final_tb.dut --report - --netlist - $(addprefix --case-instance ',$(addsuffix ',$(FINAL_SIM_TCHK_BAD_INSTANCES)))
	output=$$($(call final_sim_timing_checks,$(FINAL_SIM_TCHK_BAD)) 2>&1; echo "exit $$?"); echo "$$output"; \
	  echo "$$output" | grep -q '^exit 1$$' \
	    && echo "$$output" | grep -q '^violation .*u_link_rx\.data_capture\[9\].* \$$setup .*D .*NOT ALLOWED' \
	    && echo "$$output" | grep -q '^violation .*u_request_sync\.first_stage.*: allowed' \
	    && echo "$$output" | grep -q '^timing checks: 2 violation(s), 1 allowed, 1 not allowed$$'

# a setup miss that the delay file gives to D or SCD alike (equal limits) must fail without the probe's
# events, fail with an event on D or on both pins at the data event, and pass with an event on SCD alone
FINAL_SIM_PROBE_BAD = $(FINAL_SIM_BUILD)/probe_bad
FINAL_SIM_PROBE_INSTANCE = u_core.u_csr_block.spi_read_data[9]$$_SDFFE_PP0P_
final_sim_probe_event = printf '1000000\t%s\t%s\t%s\n' '$(FINAL_SIM_PROBE_INSTANCE)' $(1) $(2)

.PHONY: bist-final-probe-bad
bist-final-probe-bad: $(HANDOFF_SUMS)
	@mkdir -p $(FINAL_SIM_PROBE_BAD)
	python3 tools/timing_checks.py --write-case $(FINAL_SIM_PROBE_BAD)/case.tsv --sdf $(FINAL_SIM_SDF) --mtm $(FINAL_SIM_MTM) \
	  --scope bist_final_tb.dut --report - --netlist - --case-instance '$(FINAL_SIM_PROBE_INSTANCE)'
	$(call final_sim_probe_event,D,1) > $(FINAL_SIM_PROBE_BAD)/events_d.tsv
	{ $(call final_sim_probe_event,D,1); $(call final_sim_probe_event,SCD,0); } > $(FINAL_SIM_PROBE_BAD)/events_both.tsv
	$(call final_sim_probe_event,SCD,0) > $(FINAL_SIM_PROBE_BAD)/events_scd.tsv
	cd $(FINAL_SIM_PROBE_BAD) && ! $(call final_sim_timing_checks,$(FINAL_SIM_PROBE_BAD)/case.tsv) --write-probe probe.sv > none.log
	grep -q '\$$setup D rise or SCD fall to CLK rise.*NOT ALLOWED' $(FINAL_SIM_PROBE_BAD)/none.log
	grep -q '^  always .*spi_read_data\[9\].* \.SCD)' $(FINAL_SIM_PROBE_BAD)/probe.sv
	! $(call final_sim_timing_checks,$(FINAL_SIM_PROBE_BAD)/case.tsv) --events $(FINAL_SIM_PROBE_BAD)/events_d.tsv > $(FINAL_SIM_PROBE_BAD)/d.log
	grep -q '\$$setup D rise to CLK rise.*NOT ALLOWED.*pin read from the probe' $(FINAL_SIM_PROBE_BAD)/d.log
	! $(call final_sim_timing_checks,$(FINAL_SIM_PROBE_BAD)/case.tsv) --events $(FINAL_SIM_PROBE_BAD)/events_both.tsv > $(FINAL_SIM_PROBE_BAD)/both.log
	grep -q 'NOT ALLOWED.*probe events on 2 of the pins' $(FINAL_SIM_PROBE_BAD)/both.log
	$(call final_sim_timing_checks,$(FINAL_SIM_PROBE_BAD)/case.tsv) --events $(FINAL_SIM_PROBE_BAD)/events_scd.tsv > $(FINAL_SIM_PROBE_BAD)/scd.log
	grep -q '\$$setup SCD fall to CLK rise.*: allowed, scan input' $(FINAL_SIM_PROBE_BAD)/scd.log
