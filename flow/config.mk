PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_1P = RM_IHPSG13_1P_64x64_c2_bm_bist

# design
export DESIGN_NAME = hakodate_clu
export DESIGN_NICKNAME = hakodate_clu
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# synthesis is run ahead of the flow
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/hakodate_clu.v
export SDC_FILE = $(or $(wildcard $(PROJECT_DIR)/constraints/func.sdc),$(FLOW_BUILD)/provisional.sdc)

# libraries, SRAM views from the PDK
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_2P).gds $(SRAM_DIR)/gds/$(SRAM_1P).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_blockages.tcl
# The 10 um halos are set on the macros themselves. A halo here would make the macro placer block the channels.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
# DONT_USE_CELLS is given on the command line by flow.mk, because the platform appends to it.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# clock tree
# Clocks obey the cells' fanout limit of 8 too, so leaf clusters stay at 8 sinks.
# No buffer distance is set: at 100 um the clk tree grew to 44 levels and 3.3 to 4.0 ns of latency,
# against 12 levels and 1.9 to 2.6 ns when the tree builder spaces its own repeaters.
# A leaf cluster of 60 um held 3.3 sinks on average and the tree 2,756 cells; at 200 um the tree
# stage built 1,440 with the same hold cost (record power-01).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 200
# The tree's cells are named, inverters among them. Left to choose, the tree builder has kept to
# buffers alone since the SPI target was placed under its pads (CTS-0934), and every clk sink came
# 0.3 to 0.4 ns later, which cost hold cells through the derates on the branches apart.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                      sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl
# Port delays follow the built tree, so repair waits until the mode's constraints are read again in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC_FILE = $(SDC_FILE)

# timing repair, both corners
export SETUP_SLACK_MARGIN = 0.05
# hold into the SRAM pins needs more than the clock uncertainty
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export OR_SEED = 7

# finishing
# plain fill cells only, because the decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
