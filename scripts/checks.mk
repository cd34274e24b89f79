CHECKS_BUILD = build/checks
FINAL_DEF = build/flow/final/hakodate_clu.def
SIGNOFF_IR = build/signoff/hakodate_clu/ir
SIGNOFF_SPEF_DIR = build/signoff/hakodate_clu/parasitics

.PHONY: check-em check-em-fault check-clock-trunk check-clock-trunk-fault check-port-skew check-port-skew-fault

# supply electromigration from the sign-off run's currents
check-em:
	python3 scripts/check_em.py --ir $(SIGNOFF_IR) --def $(FINAL_DEF)

check-em-fault:
	python3 scripts/check_em.py --ir tests/cases/em_good --def tests/cases/em_grid.def
	! python3 scripts/check_em.py --ir tests/cases/em_bad --def tests/cases/em_grid.def
	! python3 scripts/check_em.py --ir tests/cases/em_garbled --def tests/cases/em_grid.def
	! python3 scripts/check_em.py --ir tests/cases/em_missing --def tests/cases/em_grid.def

# clk trunk width
check-clock-trunk:
	python3 scripts/check_clock_trunk.py $(FINAL_DEF)

check-clock-trunk-fault:
	python3 scripts/check_clock_trunk.py tests/cases/trunk_wide.def
	! python3 scripts/check_clock_trunk.py tests/cases/trunk_narrow.def
	! python3 scripts/check_clock_trunk.py tests/cases/trunk_tapered.def
	! python3 scripts/check_clock_trunk.py tests/cases/trunk_missing.def

# port and SRAM clock skew at both corners
check-port-skew:
	@mkdir -p $(CHECKS_BUILD)/skew
	for corner in slow fast; do \
	  SKEW_DESIGN=$(FINAL_DEF) SKEW_CORNER=$$corner SKEW_SPEF=$$(ls $(SIGNOFF_SPEF_DIR)/$$corner*.spef 2>/dev/null | head -1) \
	    openroad -threads 2 -exit -no_init scripts/check_port_skew.tcl > $(CHECKS_BUILD)/skew/$$corner.log 2>&1; \
	  status=$$?; grep -E '^(corner|group|rx|tx|spi|u_|PASS|FAIL)' $(CHECKS_BUILD)/skew/$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# the placed layout has no clock tree, so its port groups must fail
check-port-skew-fault:
	@mkdir -p $(CHECKS_BUILD)/skew
	! SKEW_DESIGN=build/flow/hakodate_clu.placed.def SKEW_CORNER=slow SKEW_SPEF=placement \
	  openroad -threads 2 -exit -no_init scripts/check_port_skew.tcl > $(CHECKS_BUILD)/skew/placed.log 2>&1
	grep -q '^rx capture .*FAIL' $(CHECKS_BUILD)/skew/placed.log
	! SKEW_DESIGN=build/flow/hakodate_clu.placed.def SKEW_CORNER=slow \
	  openroad -threads 2 -exit -no_init scripts/check_port_skew.tcl > $(CHECKS_BUILD)/skew/no_spef.log 2>&1
	grep -q '^FAIL no parasitics' $(CHECKS_BUILD)/skew/no_spef.log
