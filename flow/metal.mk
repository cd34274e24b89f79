# A metal-only change on the final database of a release, for a later spin: a patch table names
# each pin to reconnect, with the net it is on before and the one it goes to; a pin found on
# another net stops the run, so a table applies only to the database that it was written for.
# Touched nets are rerouted; no cell is added, moved, resized or removed (flow/metal_eco.tcl).
# Release 1.1 was built so from release 1.0.3 (commit 7ff1f14, eco/eco.mk there).
METAL_PATCH ?=
METAL_FLOW = build/metal
METAL_START = $(FINAL_DIR)

.PHONY: metal-eco metal-layers gds-layer-diff-bad
metal-eco:
	@test -n "$(METAL_PATCH)" || { echo "FAIL set METAL_PATCH to the change's patch table"; exit 1; }
	mkdir -p $(METAL_FLOW)/reports
	$(ECO_RUN) FLOW_REPORTS=$(METAL_FLOW)/reports FLOW_SDC=$(abspath constraints/func.sdc) FLOW_DB=$(METAL_START)/$(DESIGN).odb \
	  FLOW_PATCH=$(METAL_PATCH) FLOW_ECO_DB=$(METAL_FLOW)/$(DESIGN).metal.odb \
	  $(OPENROAD_EXE) -exit -no_init -threads 8 flow/metal_eco.tcl > $(METAL_FLOW)/metal.log 2>&1 || { tail -30 $(METAL_FLOW)/metal.log; exit 1; }

# masks: every layer of two GDS files, where only the listed layers may change (by default
# Metal1 to Metal5 and Via1 to Via4)
METAL_GDS ?=
METAL_MASKS = 8 19 10 29 30 49 50 66 67
metal-layers:
	@test -n "$(METAL_GDS)" || { echo "FAIL set METAL_GDS to the changed layout's GDS"; exit 1; }
	python3 scripts/gds_layer_diff.py $(FINAL_GDS) $(METAL_GDS) --may-change $(METAL_MASKS) > $(METAL_FLOW)/layers.log; \
	  status=$$?; grep -v ' same$$' $(METAL_FLOW)/layers.log; exit $$status

# the comparison on a small pair: a metal change passes, a change to a base layer fails
gds-layer-diff-bad:
	rm -rf $(CHECKS_BUILD)/gds_layers && python3 tests/cases/gds_layer_pair.py $(CHECKS_BUILD)/gds_layers
	python3 scripts/gds_layer_diff.py $(CHECKS_BUILD)/gds_layers/before.gds $(CHECKS_BUILD)/gds_layers/metal.gds --may-change 8 10 19
	$(call expect_failure,python3 scripts/gds_layer_diff.py $(CHECKS_BUILD)/gds_layers/before.gds $(CHECKS_BUILD)/gds_layers/base.gds --may-change 8 10 19,^layer   1/0   FAIL changed)
