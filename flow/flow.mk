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
PICTURE = doc/images/layout_placed.png

# the platform appends to this list, so it is given on the command line in full
FLOW_DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(ORFS_WORK) FLOW_BUILD=$(abspath $(FLOW_BUILD)) NUM_CORES=8 \
       DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place picture utilization check_floorplan check_floorplan_bad place_report
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF)
picture: $(PICTURE)

# stages rerun when the content of their inputs or settings changes, not their dates
SDC_FILES = $(sort $(SYNTH_SDC) $(wildcard $(dir $(SYNTH_SDC))*.sdc))
inputs_synth = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
settings_synth = $(RTL_FILES) $(SYNTH_KEEP_MODULES)
inputs_floorplan = $(SYNTH_NETLIST) $(SDC_FILES) flow/config.mk flow/die.tcl flow/pads.tcl \
                   flow/scan_swap.tcl flow/floorplan.tcl flow/macro_blockages.tcl flow/pdn.tcl
settings_floorplan = $(FLOW_DONT_USE)
inputs_place = $(FLOORPLAN_DEF) flow/config.mk flow/place.tcl flow/scan_stitch.tcl
settings_place = $(FLOW_DONT_USE)

$(STAMPS)/synth.sha: $(inputs_synth)
$(STAMPS)/floorplan.sha: $(inputs_floorplan)
$(STAMPS)/place.sha: $(inputs_place)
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

# picture of the placed layout
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	FLOW_DEF=$(PLACED_DEF) FLOW_IMAGE=$@ SRAM_LEF_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# floorplan and scan targets on the placed design
utilization: $(PLACED_DEF)
	python3 scripts/utilization.py $(PLACED_DEF)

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
