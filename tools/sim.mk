POPPY ?= poppy
VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_PERIOD_NS = 8.695
BENCH_BUILD = build/bench
BENCH_TESTS = workload random sorter cluster queue_full reset_soft reset_rst spi bist test_mode jump_margin full_bank

BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
               $(addprefix $(BENCH_KIT)/sg13g2_sram/verilog/, \
               RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# the design's file list, package first
BENCH_RTL = $(or $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null), \
                 rtl/clu_pkg.sv $(sort $(filter-out rtl/clu_pkg.sv,$(wildcard rtl/*.sv))))
BENCH_FILES = model/clu_ref_pkg.sv $(sort $(wildcard tb/*.sv))

# the simulator, four states
# poppy_run NAME PLUSARGS OPTIONS: pass on BENCH PASS with exit 0
define poppy_run
	@mkdir -p $(BENCH_BUILD)/poppy/$(1)
	cd $(BENCH_BUILD)/poppy/$(1) && $(POPPY) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	  -nospecify -DFUNCTIONAL --timescale 1ns/1ps --seed $(BENCH_SEED) $(3) \
	  $(BENCH_MODELS) $(abspath $(BENCH_RTL) $(BENCH_FILES)) --top hakodate_clu_tb \
	  $(2) +period_ns=$(BENCH_PERIOD_NS) > sim.log 2>&1; status=$$?; \
	  grep -E '^ERROR|^FIGURE|^BENCH|^    ' sim.log | head -40; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' sim.log && ! grep -q 'BENCH FAIL' sim.log
endef

.PHONY: sim-all sim-random-start vsim-all vsim-random-start

sim-all: $(addprefix sim-,$(BENCH_TESTS)) sim-random-start

sim-%:
	$(call poppy_run,$*,+test=$*,)

# rst_n at its minimum length from a random start state
sim-random-start:
	$(call poppy_run,random_start,+test=reset_rst,--two-state=random:$(BENCH_SEED) --two-state-module hakodate_clu)

# Verilator, built as the sign-off bench builds it
BENCH_VERILATOR = $(BENCH_BUILD)/verilator/Vhakodate_clu_tb

$(BENCH_VERILATOR): $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps -DFUNCTIONAL \
	  --top hakodate_clu_tb -Mdir $(@D) -j $(BENCH_THREADS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(@D)/build.log 2>&1 || { grep '%Error' $(@D)/build.log | head -20; exit 1; }

# verilator_run NAME PLUSARGS: pass on a last line of BENCH PASS
define verilator_run
	@mkdir -p $(BENCH_BUILD)/runs
	$(BENCH_VERILATOR) $(2) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/runs/$(1).log 2>&1; \
	  grep -E '^ERROR|^FIGURE|^BENCH|^    |walltime' $(BENCH_BUILD)/runs/$(1).log | head -40; \
	  grep -v '^- ' $(BENCH_BUILD)/runs/$(1).log | tail -1 | grep -qx 'BENCH PASS'
endef

vsim-all: $(addprefix vsim-,$(BENCH_TESTS)) vsim-random-start

vsim-%: $(BENCH_VERILATOR)
	$(call verilator_run,$*,+test=$*)

vsim-random-start: $(BENCH_VERILATOR)
	$(call verilator_run,random_start,+test=reset_rst +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED))

# the workload run's own checks must fail on traffic that breaks them: a merge slot per cluster
# (cycles per hit), the old window start, idle beats between hits (rate and spacing), and a window
# that opens after the traffic; the full-bank run's stream must fail below the link's full rate
BENCH_WORKLOAD_FAULTS = bridged_blocks open_bucket=26 peak_gap=1 open_bucket=200
BENCH_FULL_BANK_FAULTS = full_bank_gap=1

.PHONY: bench-fault
bench-fault: $(BENCH_VERILATOR)
	@mkdir -p $(BENCH_BUILD)/runs
	@for fault in $(BENCH_WORKLOAD_FAULTS); do \
	  log=$(BENCH_BUILD)/runs/workload_$$(echo $$fault | tr '=' '_').log; \
	  $(BENCH_VERILATOR) +test=workload +$$fault +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	    echo "workload +$$fault: fails as it must: $$(grep -m1 -E 'ERROR|fail|FAIL' $$log | cut -c1-120)"; \
	  else echo "workload +$$fault: passed"; exit 1; fi; \
	done
	@for fault in $(BENCH_FULL_BANK_FAULTS); do \
	  log=$(BENCH_BUILD)/runs/full_bank_$$(echo $$fault | tr '=' '_').log; \
	  $(BENCH_VERILATOR) +test=full_bank +$$fault +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	    echo "full_bank +$$fault: fails as it must: $$(grep -m1 -E 'ERROR|fail|FAIL' $$log | cut -c1-120)"; \
	  else echo "full_bank +$$fault: passed"; exit 1; fi; \
	done

# hand-off depth: the workload run on a copy of the RTL with a one-entry hand-off queue and on the RTL as it
# is, each with a probe that counts the read slots lost to a full queue and the hits issued. At one entry
# close_busy is the queue's entry or the close landing now, as the general rule reads for that depth.
HANDOFF_BUILD = build/h_handoff
HANDOFF_PROBE = tests/handoff/handoff_probe.sv tests/handoff/handoff_bind.sv
HANDOFF_DEPTH_FROM = 3
HANDOFF_COPY = $(HANDOFF_BUILD)/rtl_depth_1
HANDOFF_COPY_RTL = $(patsubst rtl/%,$(HANDOFF_COPY)/%,$(BENCH_RTL))

# handoff_run DEPTH RTL: pass on BENCH PASS with exit 0, a known close_busy and no overflow of the queue
define handoff_run
	@mkdir -p $(HANDOFF_BUILD)/depth_$(1)
	@start=$$(date +%s.%N); \
	  cd $(HANDOFF_BUILD)/depth_$(1) && $(POPPY) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	  -nospecify -DFUNCTIONAL -DHANDOFF_PROBE_DEPTH=$(1) --timescale 1ns/1ps --seed $(BENCH_SEED) \
	  $(BENCH_MODELS) $(abspath $(2) $(BENCH_FILES) $(HANDOFF_PROBE)) --top hakodate_clu_tb \
	  +test=workload +period_ns=$(BENCH_PERIOD_NS) > sim.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  printf '== hand-off depth $(1): %s, exit %d, %.1f s\n' $(HANDOFF_BUILD)/depth_$(1)/sim.log $$status $$seconds; \
	  grep -E '^ERROR|^BENCH|^FIGURE (cycles_per_hit|handoff_)|^flush burst: [0-9]+ hits' sim.log | head -20; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' sim.log && ! grep -q 'BENCH FAIL' sim.log \
	  && grep -qx 'FIGURE handoff_depth_$(1)_close_busy_unknown_slots 0' sim.log \
	  && grep -qx 'FIGURE handoff_depth_$(1)_overflows 0' sim.log
endef

.PHONY: handoff-depth
handoff-depth: $(BENCH_RTL) $(BENCH_FILES) $(HANDOFF_PROBE)
	rm -rf $(HANDOFF_COPY) && mkdir -p $(HANDOFF_COPY) && cp $(BENCH_RTL) $(HANDOFF_COPY)/
	sed -i -e 's/^    localparam int HANDOFF_DEPTH = $(HANDOFF_DEPTH_FROM);$$/    localparam int HANDOFF_DEPTH = 1;/' \
	  -e 's/^    assign close_busy = held\[HANDOFF_DEPTH-1\] | (held\[HANDOFF_DEPTH-2\] & close_load);$$/    assign close_busy = held[HANDOFF_DEPTH-1] | close_load;/' \
	  $(HANDOFF_COPY)/table_manager.sv
	@grep -qx '    localparam int HANDOFF_DEPTH = 1;' $(HANDOFF_COPY)/table_manager.sv \
	  || { echo "handoff-depth: no 'localparam int HANDOFF_DEPTH = $(HANDOFF_DEPTH_FROM);' in rtl/table_manager.sv"; exit 1; }
	@grep -qx '    assign close_busy = held\[HANDOFF_DEPTH-1\] | close_load;' $(HANDOFF_COPY)/table_manager.sv \
	  || { echo "handoff-depth: the close_busy assignment of rtl/table_manager.sv is not the one expected"; exit 1; }
	@test $$(diff rtl/table_manager.sv $(HANDOFF_COPY)/table_manager.sv | grep -c '^>') -eq 2 \
	  || { echo "handoff-depth: the copy differs from rtl/table_manager.sv in other than two lines"; exit 1; }
	$(call handoff_run,1,$(HANDOFF_COPY_RTL))
	$(call handoff_run,$(HANDOFF_DEPTH_FROM),$(BENCH_RTL))

# The counter rule around a datapath soft reset is asserted inside the design by
# tb/counter_reset_check.sv, bound into clu_core. The sign-off bench refuses a bench that reaches
# inside the design, and leaves the checker out (design.json), so these runs hold the rule: the
# reset_soft run with its merge sweep must see merge steps in a reset's first cycle and no
# violation, and must fail on a copy whose E2 control flops lose their clear.
COUNTER_FAULT_DIR = $(BENCH_BUILD)/counter_fault
.PHONY: counter-rule counter-rule-fault
counter-rule: $(BENCH_VERILATOR)
	$(call verilator_run,counter_rule,+test=reset_soft)
	grep -E '^(counter rule|merge sweep: [0-9]+ of)' $(BENCH_BUILD)/runs/counter_rule.log
	grep -qE '^counter rule: [0-9]+ datapath reset starts, [1-9][0-9]* with a merge step in their first cycle, 0 violations' \
	  $(BENCH_BUILD)/runs/counter_rule.log

counter-rule-fault: $(BENCH_RTL) $(BENCH_FILES)
	rm -rf $(COUNTER_FAULT_DIR) && mkdir -p $(COUNTER_FAULT_DIR)/rtl
	cp $(BENCH_RTL) $(COUNTER_FAULT_DIR)/rtl/
	sed -i 's/if (reset || phase_write) begin/if (1'"'"'b0) begin/' $(COUNTER_FAULT_DIR)/rtl/cluster_engine.sv
	test $$(diff rtl/cluster_engine.sv $(COUNTER_FAULT_DIR)/rtl/cluster_engine.sv | grep -c '^>') -eq 1
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps -DFUNCTIONAL \
	  --top hakodate_clu_tb -Mdir $(COUNTER_FAULT_DIR)/obj -j $(BENCH_THREADS) $(BENCH_MODELS) \
	  $(addprefix $(COUNTER_FAULT_DIR)/rtl/,$(notdir $(BENCH_RTL))) $(BENCH_FILES) > $(COUNTER_FAULT_DIR)/build.log 2>&1
	! $(COUNTER_FAULT_DIR)/obj/Vhakodate_clu_tb +test=reset_soft +period_ns=$(BENCH_PERIOD_NS) > $(COUNTER_FAULT_DIR)/run.log 2>&1 \
	  || ! grep -v '^- ' $(COUNTER_FAULT_DIR)/run.log | tail -1 | grep -qx 'BENCH PASS'
	grep -m1 'counter pulses' $(COUNTER_FAULT_DIR)/run.log
