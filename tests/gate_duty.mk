# Clock gates' enable duty in the bench's workload run: every gate's enable must be high in no
# more of the cycles than its row of tests/gate_duty/bounds.tsv allows, so a gate whose enable is
# stuck high, which changes no output, fails here (the bench itself cannot see it). The cluster
# run, whose banks fill, checks that a full bank's forced close takes the entry with the oldest
# last time (tests/gate_duty/oldest_entry_check.sv).
GATE_DUTY_BUILD = build/gate_duty
GATE_DUTY_PROBE = tests/gate_duty/clock_gate_duty.sv tests/gate_duty/oldest_entry_check.sv
GATE_DUTY_BOUNDS = tests/gate_duty/bounds.tsv

.PHONY: gate-duty gate-duty-bad
gate-duty:
	$(MAKE) --no-print-directory BENCH_BUILD=$(GATE_DUTY_BUILD) BENCH_FILES="$(BENCH_FILES) $(GATE_DUTY_PROBE)" \
	  $(GATE_DUTY_BUILD)/verilator/Vhakodate_clu_tb
	$(GATE_DUTY_BUILD)/verilator/Vhakodate_clu_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(GATE_DUTY_BUILD)/workload.log 2>&1; \
	  grep -qx 'BENCH PASS' $(GATE_DUTY_BUILD)/workload.log || { echo "FAIL the workload run did not pass"; exit 1; }
	python3 scripts/gate_duty.py $(GATE_DUTY_BUILD)/workload.log $(GATE_DUTY_BOUNDS)
	$(GATE_DUTY_BUILD)/verilator/Vhakodate_clu_tb +test=cluster +period_ns=$(BENCH_PERIOD_NS) > $(GATE_DUTY_BUILD)/cluster.log 2>&1; \
	  grep -qx 'BENCH PASS' $(GATE_DUTY_BUILD)/cluster.log || { echo "FAIL the cluster run did not pass"; exit 1; }; \
	  grep '^oldest entry: ' $(GATE_DUTY_BUILD)/cluster.log; ! grep -q '^ERROR .*oldest entry' $(GATE_DUTY_BUILD)/cluster.log && \
	  grep -q '^oldest entry: .* [1-9][0-9]* checks, 0 errors$$' $(GATE_DUTY_BUILD)/cluster.log

# the age order's gate opened only by allocations, in a copy: joins then leave the order stale,
# the cluster run must report a wrong oldest entry, and the bench's full_bank run must fail on
# its records
ORDER_BAD = build/oldest_order_bad
ORDER_BAD_RTL = $(addprefix $(ORDER_BAD)/src/,$(BENCH_RTL))
.PHONY: oldest-order-bad
oldest-order-bad:
	rm -rf $(ORDER_BAD)/src && mkdir -p $(ORDER_BAD)/src
	cp --parents $(BENCH_RTL) $(ORDER_BAD)/src/
	sed -i 's/\.enable      (update_select),/.enable      (update_select \& update_alloc),/' $(ORDER_BAD)/src/rtl/cluster_bank.sv
	! cmp -s rtl/cluster_bank.sv $(ORDER_BAD)/src/rtl/cluster_bank.sv
	$(MAKE) --no-print-directory BENCH_BUILD=$(ORDER_BAD) BENCH_RTL="$(ORDER_BAD_RTL)" \
	  BENCH_FILES="$(BENCH_FILES) $(GATE_DUTY_PROBE)" $(ORDER_BAD)/verilator/Vhakodate_clu_tb
	$(ORDER_BAD)/verilator/Vhakodate_clu_tb +test=cluster +period_ns=$(BENCH_PERIOD_NS) > $(ORDER_BAD)/cluster.log 2>&1; \
	  grep -m1 '^ERROR .*oldest entry' $(ORDER_BAD)/cluster.log && grep '^oldest entry: \|BENCH' $(ORDER_BAD)/cluster.log
	$(ORDER_BAD)/verilator/Vhakodate_clu_tb +test=full_bank +period_ns=$(BENCH_PERIOD_NS) > $(ORDER_BAD)/full_bank.log 2>&1; \
	  grep -m1 '^ERROR .*full bank victim' $(ORDER_BAD)/full_bank.log && grep -q 'BENCH FAIL' $(ORDER_BAD)/full_bank.log \
	  && ! grep -qx 'BENCH PASS' $(ORDER_BAD)/full_bank.log

# the same run with one gate's enable tied high in a copy of the RTL: it must fail on that gate
# (the upper bits of the hit counter, whose register keeps its own hold, so no output changes)
GATE_DUTY_FAULT_FILE = rtl/csr_block.sv
GATE_DUTY_FAULT = s/\.enable      (core_reset || clear_counters || low_sum\[8\]),/.enable      (1'b1),/
GATE_DUTY_FAULT_SAYS = ^FAIL u_core.u_csr_block.g_counter.0..g_split.u_upper_gate: enable high in 1.000
GATE_DUTY_BAD = build/gate_duty_bad
GATE_DUTY_BAD_RTL = $(addprefix $(GATE_DUTY_BAD)/src/,$(BENCH_RTL))
gate-duty-bad:
	rm -rf $(GATE_DUTY_BAD)/src && mkdir -p $(GATE_DUTY_BAD)/src
	cp --parents $(BENCH_RTL) $(GATE_DUTY_BAD)/src/
	sed -i "$(GATE_DUTY_FAULT)" $(GATE_DUTY_BAD)/src/$(GATE_DUTY_FAULT_FILE)
	! cmp -s $(GATE_DUTY_FAULT_FILE) $(GATE_DUTY_BAD)/src/$(GATE_DUTY_FAULT_FILE)
	$(MAKE) --no-print-directory BENCH_BUILD=$(GATE_DUTY_BAD) BENCH_RTL="$(GATE_DUTY_BAD_RTL)" \
	  BENCH_FILES="$(BENCH_FILES) $(GATE_DUTY_PROBE)" $(GATE_DUTY_BAD)/verilator/Vhakodate_clu_tb
	$(GATE_DUTY_BAD)/verilator/Vhakodate_clu_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(GATE_DUTY_BAD)/workload.log 2>&1; \
	  grep -qx 'BENCH PASS' $(GATE_DUTY_BAD)/workload.log || { echo "FAIL the workload run did not pass"; exit 1; }
	$(call expect_failure,python3 scripts/gate_duty.py $(GATE_DUTY_BAD)/workload.log $(GATE_DUTY_BOUNDS),$(GATE_DUTY_FAULT_SAYS))
