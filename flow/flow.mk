DESIGN = hakodate_clu
FLOW_BUILD ?= build/flow
STAMPS = $(FLOW_BUILD)/stamps
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

RTL_FILES ?= rtl/clu_pkg.sv $(sort $(filter-out rtl/clu_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_SDC ?= $(or $(wildcard constraints/func.sdc),$(FLOW_BUILD)/provisional.sdc)
# units that are instantiated keep their hierarchy, so cells can be counted by unit
SYNTH_KEEP_MODULES ?= $(sort $(shell grep -ohE '^\s*($(subst $(eval) ,|,$(strip $(UNIT_MODULES))))\s+(\#|u_)' $(RTL_FILES) | awk '{print $$1}'))
UNIT_MODULES = link_rx link_fifo time_sorter cluster_bank cluster_engine table_manager centroid_unit \
               out_queue link_tx spi_target csr_block mbist

FLOORPLAN_ODB = $(FLOW_BUILD)/$(DESIGN).floorplan.odb
FLOORPLAN_DEF = $(FLOW_BUILD)/$(DESIGN).floorplan.def
PLACED_ODB = $(FLOW_BUILD)/$(DESIGN).placed.odb
PLACED_DEF = $(FLOW_BUILD)/$(DESIGN).placed.def
CTS_ODB = $(FLOW_BUILD)/$(DESIGN).cts.odb
CTS_DEF = $(FLOW_BUILD)/$(DESIGN).cts.def
GRT_ODB = $(FLOW_BUILD)/$(DESIGN).grt.odb
GRT_DEF = $(FLOW_BUILD)/$(DESIGN).grt.def
ROUTED_ODB = $(FLOW_BUILD)/$(DESIGN).routed.odb
ROUTED_DEF = $(FLOW_BUILD)/$(DESIGN).routed.def
ECO_ODB = $(FLOW_BUILD)/$(DESIGN).eco.odb
ECO_DEF = $(FLOW_BUILD)/$(DESIGN).eco.def
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN).gds
MERGED_GDS = $(ORFS_RESULTS)/6_final.gds
PICTURE = doc/images/layout_cells.png
ROUTED_PICTURE = doc/images/layout.png

# the platform appends to this list, so it is given on the command line in full
FLOW_DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(ORFS_WORK) FLOW_BUILD=$(abspath $(FLOW_BUILD)) NUM_CORES=8 \
       DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts grt route eco final picture layout_picture utilization check_floorplan \
        check_floorplan_bad place_report stage_report signoff-run
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF)
cts: $(CTS_DEF)
grt: $(GRT_DEF)
route: $(ROUTED_DEF)
eco: $(ECO_DEF)
final: $(FINAL_GDS)
picture: $(PICTURE)
layout_picture: $(ROUTED_PICTURE)

# stages rerun when the content of their inputs or settings changes, not their dates
SDC_FILES = $(sort $(SYNTH_SDC) $(wildcard $(dir $(SYNTH_SDC))*.sdc))
inputs_synth = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
settings_synth = $(RTL_FILES) $(SYNTH_KEEP_MODULES)
inputs_floorplan = $(SYNTH_NETLIST) $(SDC_FILES) flow/config.mk flow/die.tcl flow/pads.tcl \
                   flow/scan_swap.tcl flow/floorplan.tcl flow/macro_blockages.tcl flow/pdn.tcl
settings_floorplan = $(FLOW_DONT_USE)
inputs_place = $(FLOORPLAN_DEF) flow/config.mk flow/place.tcl flow/async_clears.tcl flow/scan_stitch.tcl $(wildcard flow/spare_cells.tcl) $(TOOL_HOOKS)
settings_place = $(FLOW_DONT_USE)
inputs_cts = $(PLACED_DEF) flow/config.mk flow/clock_prepare.tcl flow/clock_finish.tcl flow/scan_reorder.tcl $(TOOL_HOOKS)
settings_cts = $(FLOW_DONT_USE)
inputs_grt = $(CTS_DEF) flow/config.mk flow/route_layers.tcl flow/async_clears.tcl $(TOOL_HOOKS)
settings_grt = $(FLOW_DONT_USE)
inputs_route = $(GRT_DEF) flow/config.mk flow/route_prepare.tcl flow/async_clears.tcl $(TOOL_HOOKS)
settings_route = $(FLOW_DONT_USE)
inputs_eco = $(ROUTED_DEF) $(SDC_FILES) flow/eco.tcl flow/clock_detours.tcl flow/sram_trim.tcl flow/top_grid.tcl flow/pdn.tcl flow/via_resistance.tcl flow/async_clears.tcl $(TOOL_HOOKS)
settings_eco = $(SLOW_LIBS) $(FAST_LIBS)
inputs_final = $(ECO_DEF) flow/config.mk
settings_final = $(FLOW_DONT_USE)
inputs_gds = $(FINAL_DEF) flow/seal_and_fill.py

$(STAMPS)/synth.sha: $(inputs_synth)
$(STAMPS)/floorplan.sha: $(inputs_floorplan)
$(STAMPS)/place.sha: $(inputs_place)
$(STAMPS)/cts.sha: $(inputs_cts)
$(STAMPS)/grt.sha: $(inputs_grt)
$(STAMPS)/route.sha: $(inputs_route)
$(STAMPS)/eco.sha: $(inputs_eco)
$(STAMPS)/final.sha: $(inputs_final)
$(STAMPS)/gds.sha: $(inputs_gds)
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_$*); echo '$(settings_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

.PHONY: FORCE
FORCE:

include tools/tools.mk

# floorplan: pads, notch, macros, scan flops and grid
$(FLOORPLAN_DEF): $(STAMPS)/floorplan.sha
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/2_*
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(SYNTH_SDC))' > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(FLOW_BUILD)/floorplan.log 2>&1 || { tail -30 $(FLOW_BUILD)/floorplan.log; exit 1; }
	cp $(ORFS_RESULTS)/2_floorplan.odb $(FLOORPLAN_ODB)
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(FLOW_BUILD)/$(DESIGN).floorplan.sdc
	FLOW_DB=$(FLOORPLAN_ODB) FLOW_DEF=$@ $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl > $(FLOW_BUILD)/floorplan_def.log 2>&1

# placement: global placement, scan stitching, repair and detailed placement
$(PLACED_DEF): $(STAMPS)/place.sha
	rm -f $(ORFS_RESULTS)/3_*
	cp $(FLOORPLAN_ODB) $(ORFS_RESULTS)/2_floorplan.odb
	cp $(FLOW_BUILD)/$(DESIGN).floorplan.sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) do-place > $(FLOW_BUILD)/place.log 2>&1 || { tail -30 $(FLOW_BUILD)/place.log; exit 1; }
	cp $(ORFS_RESULTS)/3_place.odb $(PLACED_ODB)
	cp $(ORFS_RESULTS)/3_place.sdc $(FLOW_BUILD)/$(DESIGN).placed.sdc
	FLOW_DB=$(PLACED_ODB) FLOW_DEF=$@ $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl > $(FLOW_BUILD)/place_def.log 2>&1

# clock tree: SRAM clock pins off the net, trees, SRAMs hung on the register tree, trunk rule, repair
$(CTS_DEF): $(STAMPS)/cts.sha
	rm -f $(ORFS_RESULTS)/4_*
	cp $(PLACED_ODB) $(ORFS_RESULTS)/3_place.odb
	cp $(FLOW_BUILD)/$(DESIGN).placed.sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-cts > $(FLOW_BUILD)/cts.log 2>&1 || { tail -30 $(FLOW_BUILD)/cts.log; exit 1; }
	cp $(ORFS_RESULTS)/4_cts.odb $(CTS_ODB)
	cp $(ORFS_RESULTS)/4_cts.sdc $(FLOW_BUILD)/$(DESIGN).cts.sdc
	FLOW_DB=$(CTS_ODB) FLOW_DEF=$@ $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl > $(FLOW_BUILD)/cts_def.log 2>&1

# global route with repair and antenna diodes
$(GRT_DEF): $(STAMPS)/grt.sha
	rm -f $(ORFS_RESULTS)/5_*
	cp $(CTS_ODB) $(ORFS_RESULTS)/4_cts.odb
	cp $(FLOW_BUILD)/$(DESIGN).cts.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-grt > $(FLOW_BUILD)/grt.log 2>&1 || { tail -30 $(FLOW_BUILD)/grt.log; exit 1; }
	cp $(ORFS_RESULTS)/5_1_grt.odb $(GRT_ODB)
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(FLOW_BUILD)/$(DESIGN).grt.sdc
	FLOW_DB=$(GRT_ODB) FLOW_DEF=$@ $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl > $(FLOW_BUILD)/grt_def.log 2>&1

# fill cells and detailed route
$(ROUTED_DEF): $(STAMPS)/route.sha
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route*
	cp $(GRT_ODB) $(ORFS_RESULTS)/5_1_grt.odb
	cp $(FLOW_BUILD)/$(DESIGN).grt.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_BUILD)/route.log 2>&1 || { tail -30 $(FLOW_BUILD)/route.log; exit 1; }
	cp $(ORFS_RESULTS)/5_route.odb $(ROUTED_ODB)
	cp $(ORFS_RESULTS)/5_route.sdc $(FLOW_BUILD)/$(DESIGN).routed.sdc
	FLOW_DB=$(ROUTED_ODB) FLOW_DEF=$@ $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl > $(FLOW_BUILD)/route_def.log 2>&1

# last timing and antenna repairs on the routed database, one corner at a time
FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
            $(SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib

ECO_RUN = FLOW_SLOW_LIBS="$(SLOW_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" FLOW_REPORTS=$(FLOW_BUILD)/eco \
          PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' flow/config.mk)"

# functional mode first, then hold in the scan capture cycle and in shift mode on its result, then
# the supply grid's top metals with the ring's final spacing
$(ECO_DEF): $(STAMPS)/eco.sha
	mkdir -p $(FLOW_BUILD)/eco
	$(ECO_RUN) FLOW_MODE=func FLOW_SDC=$(abspath constraints/func.sdc) FLOW_DB=$(ROUTED_ODB) \
	  FLOW_ECO_DB=$(FLOW_BUILD)/eco/func.odb FLOW_ECO_DEF=$(FLOW_BUILD)/eco/func.def \
	  $(OPENROAD_EXE) -exit -no_init -threads 8 flow/eco.tcl > $(FLOW_BUILD)/eco_func.log 2>&1 || { tail -30 $(FLOW_BUILD)/eco_func.log; exit 1; }
	$(ECO_RUN) FLOW_MODE=capture FLOW_SDC=$(abspath constraints/capture.sdc) FLOW_DB=$(FLOW_BUILD)/eco/func.odb \
	  FLOW_ECO_DB=$(FLOW_BUILD)/eco/capture.odb FLOW_ECO_DEF=$(FLOW_BUILD)/eco/capture.def \
	  $(OPENROAD_EXE) -exit -no_init -threads 8 flow/eco.tcl > $(FLOW_BUILD)/eco_capture.log 2>&1 || { tail -30 $(FLOW_BUILD)/eco_capture.log; exit 1; }
	$(ECO_RUN) FLOW_MODE=shift FLOW_SDC=$(abspath constraints/shift.sdc) FLOW_DB=$(FLOW_BUILD)/eco/capture.odb \
	  FLOW_ECO_DB=$(FLOW_BUILD)/eco/shift.odb FLOW_ECO_DEF=$(FLOW_BUILD)/eco/shift.def \
	  $(OPENROAD_EXE) -exit -no_init -threads 8 flow/eco.tcl > $(FLOW_BUILD)/eco_shift.log 2>&1 || { tail -30 $(FLOW_BUILD)/eco_shift.log; exit 1; }
	$(ECO_RUN) FLOW_DB=$(FLOW_BUILD)/eco/shift.odb FLOW_PDN=$(abspath flow/pdn.tcl) FLOW_ECO_DB=$(ECO_ODB) FLOW_ECO_DEF=$@ \
	  $(OPENROAD_EXE) -exit -no_init -threads 8 flow/top_grid.tcl > $(FLOW_BUILD)/top_grid.log 2>&1 || { tail -30 $(FLOW_BUILD)/top_grid.log; exit 1; }
	cp $(FLOW_BUILD)/$(DESIGN).routed.sdc $(FLOW_BUILD)/$(DESIGN).eco.sdc

KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# final views: database, DEF written ahead of extraction, netlist and merged GDS
$(FINAL_DEF): $(STAMPS)/final.sha
	rm -f $(ORFS_RESULTS)/6_*
	cp $(ECO_ODB) $(ORFS_RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/$(DESIGN).eco.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) do-finish do-gds > $(FLOW_BUILD)/final.log 2>&1 || { tail -30 $(FLOW_BUILD)/final.log; exit 1; }
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL_DIR)/$(DESIGN).odb
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN).sdc
	cp $(ORFS_RESULTS)/6_final.def $@

# seal ring, the kit's TopMetal fill, then the own Activ, GatPoly and Metal1 to Metal5 fill on the merged GDS
# This stage has a stamp of its own, so a change to the fill leaves the database's views as they are.
$(FINAL_GDS): $(STAMPS)/gds.sha
	mkdir -p $(FLOW_BUILD)/fill
	$(KLAYOUT_KIT) -rd input=$(MERGED_GDS) -rd output=$(FLOW_BUILD)/fill/sealed.gds -rd top=$(DESIGN) \
	  -rd def_file=$(FINAL_DEF) -rd stage=seal -r flow/seal_and_fill.py > $(FLOW_BUILD)/fill/seal.log 2>&1
	$(KLAYOUT_KIT) -rd output_file=$(FLOW_BUILD)/fill/metal.gds -rd no_activ -rd no_metal \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py $(FLOW_BUILD)/fill/sealed.gds > $(FLOW_BUILD)/fill/metal.log 2>&1
	$(KLAYOUT_KIT) -rd input=$(FLOW_BUILD)/fill/metal.gds -rd output=$@.tmp -rd top=$(DESIGN) \
	  -rd def_file=$(FINAL_DEF) -rd stage=fill -r flow/seal_and_fill.py > $(FLOW_BUILD)/fill/fill.log 2>&1
	mv $@.tmp $@

# pictures of the final layout without the supply grid: macros and cells, then the routing
PICTURE_RUN = FLOW_DEF=$(FINAL_DEF) SRAM_LEF_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
              PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 QT_QPA_PLATFORM=offscreen

$(PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	$(PICTURE_RUN) FLOW_VIEW=cells FLOW_IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	$(PICTURE_RUN) FLOW_VIEW=routing FLOW_IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/layout_picture.log 2>&1

# floorplan and scan targets on the placed design
# utilization of the final layout, spare cells included, with the placed figure on a second line;
# it builds nothing and fails where a DEF is missing
utilization:
	python3 scripts/utilization.py $(FINAL_DEF) --placed $(PLACED_DEF)

# the same on the placed design, for CI, which builds only to placement
.PHONY: utilization-placed utilization-bad
utilization-placed: $(PLACED_DEF)
	python3 scripts/utilization.py $(PLACED_DEF)

# the script must reject a missing DEF and the placed one cut in half
utilization-bad: $(PLACED_DEF)
	! python3 scripts/utilization.py $(FLOW_BUILD)/utilization_absent.def > $(FLOW_BUILD)/utilization_bad.log
	grep '^FAIL .*utilization_absent.def: No such file' $(FLOW_BUILD)/utilization_bad.log
	head -c $$(($$(stat -c %s $(PLACED_DEF)) / 2)) $(PLACED_DEF) > $(FLOW_BUILD)/utilization_cut.def
	! python3 scripts/utilization.py $(FLOW_BUILD)/utilization_cut.def > $(FLOW_BUILD)/utilization_bad.log
	grep '^FAIL .*utilization_cut.def' $(FLOW_BUILD)/utilization_bad.log

check_floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# the check must reject a turned macro
check_floorplan_bad:
	@mkdir -p $(FLOW_BUILD)
	! python3 scripts/check_floorplan.py tests/cases/floorplan_macro_turned.def --only macros > $(FLOW_BUILD)/check_floorplan_bad.log
	grep '^FAIL macro u_core.u_sorter_ram_2' $(FLOW_BUILD)/check_floorplan_bad.log

# placed timing at the slow corner and a trial route
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
            $(SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

place_report: $(PLACED_DEF)
	FLOW_LIBS="$(SLOW_LIBS)" FLOW_DB=$(PLACED_ODB) FLOW_SDC=$(FLOW_BUILD)/$(DESIGN).placed.sdc \
	FLOW_CONGESTION=$(FLOW_BUILD)/congestion.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	$(OPENROAD_EXE) -exit -no_init -threads 8 flow/place_report.tcl > $(FLOW_BUILD)/place_report.log 2>&1
	grep -E 'worst slack|tns max|GRT-9041' $(FLOW_BUILD)/place_report.log

# timing of a saved stage at one corner: make -f flow/flow.mk stage_report STAGE=routed CORNER=fast
STAGE ?= routed
CORNER ?= slow
STAGE_LIBS = $(if $(filter fast,$(CORNER)),$(FAST_LIBS),$(SLOW_LIBS))
STAGE_PARASITICS = $(if $(filter routed eco,$(STAGE)),extract,placement)

stage_report:
	FLOW_LIBS="$(STAGE_LIBS)" FLOW_DB=$(FLOW_BUILD)/$(DESIGN).$(STAGE).odb FLOW_SDC=$(abspath $(SYNTH_SDC)) \
	FLOW_PARASITICS=$(STAGE_PARASITICS) FLOW_TREE=$(if $(filter placed,$(STAGE)),0,1) FLOW_SPEF=$(FLOW_BUILD)/$(STAGE)_$(CORNER).spef PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	$(OPENROAD_EXE) -exit -no_init -threads 8 flow/stage_report.tcl > $(FLOW_BUILD)/$(STAGE)_$(CORNER).rpt 2>&1
	grep -E '^(worst slack|tns)' $(FLOW_BUILD)/$(STAGE)_$(CORNER).rpt

# the full sign-off, which takes the better part of an hour
signoff-run:
	signoff run signoff/hakodate_clu.toml -j 10 --record --out build/signoff/hakodate_clu
