MODEL_SOURCE := $(CURDIR)/model/murphi
MODEL_BUILD := $(CURDIR)/build/model
MODEL_NAMES := sorter pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model model-fault

# checker build
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# full runs
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.check)
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.check > $(MODEL_BUILD)/$$name.log 2>&1 || \
	    { tail -40 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || exit 1; \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -1; \
	done

# broken copies, each of which must fail
# the sorter copy drops the bucket under readout from the flush count, and the pipeline copy
# never takes the e3 bypass for a hit
MODEL_FAULT_SORTER := s/flush_remaining := flush_remaining + 1;/flush_remaining := flush_remaining;/
MODEL_FAULT_PIPELINE := s/if result.valid \& result.entry = e3.entry then/if false then/

model-fault:
	mkdir -p $(MODEL_BUILD)/fault
	sed '$(MODEL_FAULT_SORTER)' $(MODEL_SOURCE)/sorter.m > $(MODEL_BUILD)/fault/sorter.m
	sed '$(MODEL_FAULT_PIPELINE)' $(MODEL_SOURCE)/pipeline.m > $(MODEL_BUILD)/fault/pipeline.m
	for name in $(MODEL_NAMES); do \
	  ! cmp -s $(MODEL_SOURCE)/$$name.m $(MODEL_BUILD)/fault/$$name.m || { echo "fault not applied to $$name"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/fault/$$name.c $(MODEL_BUILD)/fault/$$name.m || exit 1; \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/fault/$$name.check $(MODEL_BUILD)/fault/$$name.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/fault/$$name.check > $(MODEL_BUILD)/fault/$$name.log 2>&1; then \
	    echo "fault in $$name was not found"; exit 1; \
	  fi; \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/fault/$$name.log | tail -1; \
	done
