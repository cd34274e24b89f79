# Clock gates' enable duty in the bench's workload run: every gate's enable must be high in no
# more of the cycles than its row of tests/gate_duty/bounds.tsv allows, so a gate whose enable is
# stuck high, which changes no output, fails here (the bench itself cannot see it). The cluster
# run, whose forced closes scan the table, checks that the table manager's scan gate is open in
# every compare cycle (tests/gate_duty/scan_gate_check.sv).
GATE_DUTY_BUILD = build/gate_duty
GATE_DUTY_PROBE = tests/gate_duty/clock_gate_duty.sv tests/gate_duty/scan_gate_check.sv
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
	  grep '^scan gate: ' $(GATE_DUTY_BUILD)/cluster.log; grep -q '^scan gate: [1-9][0-9]* compares, 0 errors$$' $(GATE_DUTY_BUILD)/cluster.log

# the scan gate's enable without the compare term, in a copy: the cluster run must report it
GATE_SCAN_BAD = build/gate_scan_bad
GATE_SCAN_BAD_RTL = $(addprefix $(GATE_SCAN_BAD)/src/,$(BENCH_RTL))
.PHONY: gate-scan-bad
gate-scan-bad:
	rm -rf $(GATE_SCAN_BAD)/src && mkdir -p $(GATE_SCAN_BAD)/src
	cp --parents $(BENCH_RTL) $(GATE_SCAN_BAD)/src/
	sed -i 's/\.enable      (full_request | scanning | compare_valid),/.enable      (full_request | scanning),/' $(GATE_SCAN_BAD)/src/rtl/table_manager.sv
	! cmp -s rtl/table_manager.sv $(GATE_SCAN_BAD)/src/rtl/table_manager.sv
	$(MAKE) --no-print-directory BENCH_BUILD=$(GATE_SCAN_BAD) BENCH_RTL="$(GATE_SCAN_BAD_RTL)" \
	  BENCH_FILES="$(BENCH_FILES) $(GATE_DUTY_PROBE)" $(GATE_SCAN_BAD)/verilator/Vhakodate_clu_tb
	$(GATE_SCAN_BAD)/verilator/Vhakodate_clu_tb +test=cluster +period_ns=$(BENCH_PERIOD_NS) > $(GATE_SCAN_BAD)/cluster.log 2>&1; \
	  grep -m1 '^ERROR .*scan gate' $(GATE_SCAN_BAD)/cluster.log && grep '^scan gate: \|BENCH' $(GATE_SCAN_BAD)/cluster.log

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
