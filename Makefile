DESIGN = hakodate_clu
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff

.PHONY: all
all: place

include flow/flow.mk
include flow/handoff.mk
include tools/final_sim.mk
include tools/sim.mk
include tools/xprop.mk
include tools/scan.mk
include scripts/checks.mk
include scripts/power.mk
include model/model.mk
include flow/metal.mk
include tests/jump_rule.mk
include tests/gate_duty.mk
include tests/write_skip.mk
include tests/flush_marker.mk

# libraries for the project's own timing reads
CHECK_LIBS = $(SLOW_LIBS)

.PHONY: lock bench early check-placed check-placed-bad check-signal-layers check-signal-layers-bad ci signoff own-checks

lock:
	signoff lock

# bench and mutants on the RTL, in the sign-off command's own simulator runs
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/bench

# constraints and taps on the placed design, every mode and corner
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# illegal macros, unconnected supplies, unconstrained endpoints and constraints that match nothing
check-placed: $(PLACED_DEF)
	CHECK_LIBS="$(CHECK_LIBS)" CHECK_DB=$(PLACED_ODB) CHECK_SDC=constraints/func.sdc CHECK_LOG_DIR=$(FLOW_BUILD) \
	  $(OPENROAD_EXE) -exit -no_init -threads 2 scripts/check_placed.tcl > $(FLOW_BUILD)/check_placed.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|pass|CHECK|endpoints|macros)' $(FLOW_BUILD)/check_placed.log; exit $$status

# the same check must reject a constraint that matches nothing and an unconstrained output
check-placed-bad: $(PLACED_DEF)
	for sdc in tests/cases/sdc_unmatched.sdc tests/cases/sdc_clock_only.sdc; do \
	  CHECK_LIBS="$(CHECK_LIBS)" CHECK_DB=$(PLACED_ODB) CHECK_SDC=$$sdc CHECK_LOG_DIR=$(FLOW_BUILD) \
	    $(OPENROAD_EXE) -exit -no_init -threads 2 scripts/check_placed.tcl > $(FLOW_BUILD)/check_placed_bad.log 2>&1 \
	    && { echo "check-placed passed $$sdc"; exit 1; }; \
	  grep -E '^FAIL (sdc|unconstrained)' $(FLOW_BUILD)/check_placed_bad.log | head -3; \
	done

# the landing checks; each step runs even when an earlier one failed, and the summary line counts them
CI_STEPS = bench synth place check-placed check-placed-bad equivalence early check_floorplan check_floorplan_bad scan-chains-bad check-signal-layers-bad utilization-placed utilization-bad check-em-fault ir-report-fault bench-fault counter-rule counter-rule-fault clear-noise-log-bad check-ndr-spacing-bad pad-edge-table-bad kit-drc-summary-cell kit-drc-m2-modes-bad seal-corner-drc-bad gds-same-bad jump-rule-old gate-duty gate-duty-bad oldest-order-bad write-skip-check write-skip-check-bad flush-count-inverted check-topmetal2-space-bad

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "failed steps:$${failures:- none}"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the project's own sign-off scripts, on the final layout and the sign-off run's results
OWN_CHECKS = check-em ir-report check-clock-trunk check-port-skew check-signal-layers scan-sim xprop bist-final utilization clear-nets clear-noise-log check-ndr-spacing check-topmetal2-space

# no routed signal wire above Metal5, the stand-in for the sign-off layer check that also counts the bond pads
check-signal-layers:
	python3 scripts/check_floorplan.py $(FINAL_DEF) --only layers

check-signal-layers-bad:
	! python3 scripts/check_floorplan.py tests/cases/floorplan_signal_on_topmetal.def --only layers > $(FLOW_BUILD)/signal_layers_bad.log
	grep '^FAIL signal wires' $(FLOW_BUILD)/signal_layers_bad.log

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# the whole build to GDS and the hand-off views, the sign-off command, then the own scripts and
# the sorter's jump-rule checks (the model at two sizes, the bench case on the old rule); every
# step runs, and the target fails if any of them failed, the sign-off command included
signoff: final handoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory model-jump || status=1; \
	$(MAKE) --no-print-directory jump-rule-old || status=1; \
	exit $$status
