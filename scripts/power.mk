# Where the power goes, on the final layout and the sign-off run's results: each instance's power
# in OpenROAD's timer with the sign-off's pin activity and parasitics, at the typical corner (with
# the registers' clock-pin share) and at the slow one (for leakage), then the tables.
POWER_BUILD = build/power
POWER_SIGNOFF = $(SIGNOFF_OUT)/$(DESIGN)
POWER_DEF = $(FINAL_DEF)
POWER_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_LEF_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
            POWER_DEF=$(POWER_DEF) POWER_SDC=constraints/func.sdc POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_BUILD)
	@for file in $(POWER_DEF) $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_SIGNOFF)/report.json \
	  $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef $(POWER_SIGNOFF)/parasitics/slow_1p08V_125C.spef; do \
	  test -s $$file || { echo "FAIL missing $$file"; exit 1; }; done
	$(POWER_RUN) POWER_LIBS="$(TYP_LIBS)" POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  POWER_OUT=$(POWER_BUILD)/typ.tsv POWER_CLOCK_ONLY=1 \
	  openroad -exit -no_init -threads 4 scripts/power_table.tcl > $(POWER_BUILD)/typ.log 2>&1 || { tail -5 $(POWER_BUILD)/typ.log; exit 1; }
	$(POWER_RUN) POWER_LIBS="$(SLOW_LIBS)" POWER_SPEF=$(POWER_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  POWER_OUT=$(POWER_BUILD)/slow.tsv POWER_CLOCK_ONLY=0 \
	  openroad -exit -no_init -threads 4 scripts/power_table.tcl > $(POWER_BUILD)/slow.log 2>&1 || { tail -5 $(POWER_BUILD)/slow.log; exit 1; }
	grep -E '^(activity|total)' $(POWER_BUILD)/typ.log $(POWER_BUILD)/slow.log
	python3 scripts/power_breakdown.py $(POWER_BUILD)/typ.tsv $(POWER_DEF) $(POWER_SIGNOFF)/activity/activity.tcl \
	  --slow $(POWER_BUILD)/slow.tsv --report $(POWER_SIGNOFF)/report.json > $(POWER_BUILD)/breakdown.rst
	@head -1 $(POWER_BUILD)/breakdown.rst
