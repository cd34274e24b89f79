# The time sorter's jump rule (review finding LF-6): a jump keeps at most 31 - delay buckets of
# margin, so that a new window starts after the buckets still draining. Two checks show the rule
# against release 1.0.3's, which set the new base at the release delay.

# The sorter model at the smallest sizes where the old rule steps back: each runs twice, the new
# rule must find nothing, and the old rule, put back by sed, must find released times going back.
# With the model's 4 buckets and a delay of 2 neither rule steps back (the fault needs a delay of
# more than half the window), so a delay of 2 runs at 3 buckets.
JUMP_MODEL_BUILD = $(CURDIR)/build/model/jump
JUMP_MODEL_SIZES = 3:2 4:3
JUMP_MODEL_OLD_RULE = s/base := (input_time + TIME_SPACE - jump_margin()) % TIME_SPACE;/base := (input_time + TIME_SPACE - DELAY) % TIME_SPACE;/

.PHONY: model-jump jump-rule-old
model-jump:
	mkdir -p $(JUMP_MODEL_BUILD)
	for size in $(JUMP_MODEL_SIZES); do \
	  buckets=$${size%:*}; delay=$${size#*:}; \
	  for rule in new old; do \
	    name=sorter_b$${buckets}_d$${delay}_$$rule; \
	    sed -e "s/^  BUCKETS: 4;/  BUCKETS: $$buckets;/" -e "s/^  DELAY: 1;/  DELAY: $$delay;/" $(MODEL_SOURCE)/sorter.m > $(JUMP_MODEL_BUILD)/$$name.m; \
	    if [ $$rule = old ]; then sed -i '$(JUMP_MODEL_OLD_RULE)' $(JUMP_MODEL_BUILD)/$$name.m; fi; \
	    grep -q "^  BUCKETS: $$buckets;" $(JUMP_MODEL_BUILD)/$$name.m && grep -q "^  DELAY: $$delay;" $(JUMP_MODEL_BUILD)/$$name.m || { echo "$$name: sizes not set"; exit 1; }; \
	    if [ $$rule = old ] && grep -q 'jump_margin())' $(JUMP_MODEL_BUILD)/$$name.m; then echo "$$name: old rule not set"; exit 1; fi; \
	    rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(JUMP_MODEL_BUILD)/$$name.c $(JUMP_MODEL_BUILD)/$$name.m || exit 1; \
	    gcc $(MODEL_CFLAGS) -o $(JUMP_MODEL_BUILD)/$$name.check $(JUMP_MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	    timeout $(MODEL_TIMEOUT) $(JUMP_MODEL_BUILD)/$$name.check > $(JUMP_MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	    if [ $$rule = new ]; then \
	      grep -q 'No error found' $(JUMP_MODEL_BUILD)/$$name.log || { echo "$$name: exit $$status"; tail -30 $(JUMP_MODEL_BUILD)/$$name.log; exit 1; }; \
	      echo "$$name: $$(grep -A2 'State Space Explored' $(JUMP_MODEL_BUILD)/$$name.log | tail -1 | tr -s ' \t' ' ')"; \
	    else \
	      grep -q 'released time went backwards' $(JUMP_MODEL_BUILD)/$$name.log || { echo "$$name: the step-back was not found (exit $$status)"; tail -5 $(JUMP_MODEL_BUILD)/$$name.log; exit 1; }; \
	      echo "$$name: step-back found, $$(grep -A2 'error trace for the error' $(JUMP_MODEL_BUILD)/$$name.log | tail -1 | tr -s ' \t' ' ')"; \
	    fi; \
	  done; \
	done

# The bench's jump_margin case on the RTL with release 1.0.3's rule put back (the rule's patch,
# reversed): the case must fail there, with errors and BENCH FAIL ahead of the simulator's stop.
JUMP_OLD_BUILD = build/bench_jump_old
JUMP_OLD_RTL = $(addprefix $(JUMP_OLD_BUILD)/src/,$(BENCH_RTL))
jump-rule-old:
	rm -rf $(JUMP_OLD_BUILD)/src && mkdir -p $(JUMP_OLD_BUILD)/src
	cp --parents $(BENCH_RTL) $(JUMP_OLD_BUILD)/src/
	patch --quiet -R -p1 -d $(JUMP_OLD_BUILD)/src < tests/cases/jump_rule.patch
	! cmp -s rtl/time_sorter.sv $(JUMP_OLD_BUILD)/src/rtl/time_sorter.sv
	$(MAKE) --no-print-directory BENCH_BUILD=$(JUMP_OLD_BUILD) BENCH_RTL="$(JUMP_OLD_RTL)" \
	  $(JUMP_OLD_BUILD)/verilator/Vhakodate_clu_tb
	$(JUMP_OLD_BUILD)/verilator/Vhakodate_clu_tb +test=jump_margin +period_ns=$(BENCH_PERIOD_NS) > $(JUMP_OLD_BUILD)/jump_margin.log 2>&1; \
	  grep -E '^ERROR|^test jump_margin' $(JUMP_OLD_BUILD)/jump_margin.log | head -6; \
	  grep -q '^test jump_margin: [1-9][0-9]* errors' $(JUMP_OLD_BUILD)/jump_margin.log && \
	  grep -q 'BENCH FAIL' $(JUMP_OLD_BUILD)/jump_margin.log && ! grep -qx 'BENCH PASS' $(JUMP_OLD_BUILD)/jump_margin.log
