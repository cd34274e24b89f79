# The sorter run's case of hits filed while a flush drains, on a copy of the RTL whose marker
# count is loaded in every cycle without a flush rather than at the flush: the case must fail
# there, with its own error lines and BENCH FAIL.
FLUSH_COUNT_BUILD = build/bench_flush_count
FLUSH_COUNT_RTL = $(addprefix $(FLUSH_COUNT_BUILD)/src/,$(BENCH_RTL))
FLUSH_COUNT_EDIT = /^ *if (flush_event)$$/{N;s/if (flush_event)\(\n *flush_remaining <= drain_count + active_span;\)/if (!(flush_event))\1/}

.PHONY: flush-count-inverted
flush-count-inverted:
	rm -rf $(FLUSH_COUNT_BUILD)/src && mkdir -p $(FLUSH_COUNT_BUILD)/src
	cp --parents $(BENCH_RTL) $(FLUSH_COUNT_BUILD)/src/
	sed -i '$(FLUSH_COUNT_EDIT)' $(FLUSH_COUNT_BUILD)/src/rtl/time_sorter.sv
	test "$$(diff rtl/time_sorter.sv $(FLUSH_COUNT_BUILD)/src/rtl/time_sorter.sv | grep -c '^>')" = 1
	grep -q '^ *if (!(flush_event))$$' $(FLUSH_COUNT_BUILD)/src/rtl/time_sorter.sv
	$(MAKE) --no-print-directory BENCH_BUILD=$(FLUSH_COUNT_BUILD) BENCH_RTL="$(FLUSH_COUNT_RTL)" \
	  $(FLUSH_COUNT_BUILD)/verilator/Vhakodate_clu_tb
	$(FLUSH_COUNT_BUILD)/verilator/Vhakodate_clu_tb +test=sorter +period_ns=$(BENCH_PERIOD_NS) > $(FLUSH_COUNT_BUILD)/sorter.log 2>&1; \
	  grep -E '^ERROR.*hits during a flush|^test sorter' $(FLUSH_COUNT_BUILD)/sorter.log | head -4; \
	  grep -q '^ERROR.*hits during a flush: records of the' $(FLUSH_COUNT_BUILD)/sorter.log && \
	  grep -q 'BENCH FAIL' $(FLUSH_COUNT_BUILD)/sorter.log && ! grep -qx 'BENCH PASS' $(FLUSH_COUNT_BUILD)/sorter.log
