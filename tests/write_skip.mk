# The 64x64 SRAMs' write skip: in the bench runs that drive the cluster engine hardest, no read
# whose data the engine captures may come from an entry whose last write was skipped
# (tests/write_skip/write_skip_check.sv, bound into the engine). The bad case skips every write
# that the next slot follows, whatever its address, in a copy of the RTL; its bench run fails
# too and stops before the check's summary, so the check's own error lines are counted.
WRITE_SKIP_BUILD = build/write_skip
WRITE_SKIP_PROBE = tests/write_skip/write_skip_check.sv
WRITE_SKIP_TESTS = workload random cluster sorter reset_soft

.PHONY: write-skip-check write-skip-check-bad
write-skip-check:
	$(MAKE) --no-print-directory BENCH_BUILD=$(WRITE_SKIP_BUILD) BENCH_FILES="$(BENCH_FILES) $(WRITE_SKIP_PROBE)" \
	  $(WRITE_SKIP_BUILD)/verilator/Vhakodate_clu_tb
	@status=0; for test in $(WRITE_SKIP_TESTS); do \
	  $(WRITE_SKIP_BUILD)/verilator/Vhakodate_clu_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(WRITE_SKIP_BUILD)/$$test.log 2>&1; \
	  line=$$(grep '^write skip: ' $(WRITE_SKIP_BUILD)/$$test.log); \
	  echo "$$test: $${line:-FAIL no write skip line}"; \
	  grep -qx 'BENCH PASS' $(WRITE_SKIP_BUILD)/$$test.log || { echo "FAIL $$test: the bench run did not pass"; status=1; }; \
	  echo "$$line" | grep -q ', 0 errors$$' || status=1; \
	done; exit $$status

WRITE_SKIP_BAD = build/write_skip_bad
WRITE_SKIP_BAD_RTL = $(addprefix $(WRITE_SKIP_BAD)/src/,$(BENCH_RTL))
write-skip-check-bad:
	rm -rf $(WRITE_SKIP_BAD)/src && mkdir -p $(WRITE_SKIP_BAD)/src
	cp --parents $(BENCH_RTL) $(WRITE_SKIP_BAD)/src/
	sed -i 's/wr_store <= e3_write & ~(next_write & (next_write_addr == e3_write_addr));/wr_store <= e3_write \& ~next_write;/' \
	  $(WRITE_SKIP_BAD)/src/rtl/cluster_engine.sv
	! cmp -s rtl/cluster_engine.sv $(WRITE_SKIP_BAD)/src/rtl/cluster_engine.sv
	$(MAKE) --no-print-directory BENCH_BUILD=$(WRITE_SKIP_BAD) BENCH_RTL="$(WRITE_SKIP_BAD_RTL)" \
	  BENCH_FILES="$(BENCH_FILES) $(WRITE_SKIP_PROBE)" $(WRITE_SKIP_BAD)/verilator/Vhakodate_clu_tb
	$(WRITE_SKIP_BAD)/verilator/Vhakodate_clu_tb +test=cluster +period_ns=$(BENCH_PERIOD_NS) > $(WRITE_SKIP_BAD)/cluster.log 2>&1; \
	  grep -m1 '^ERROR .*write skip: entry' $(WRITE_SKIP_BAD)/cluster.log && \
	  echo "$$(grep -c '^ERROR .*write skip: entry' $(WRITE_SKIP_BAD)/cluster.log) reads of a stale entry reported"
