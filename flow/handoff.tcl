foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DB)

# the mode's constraints without the board's driving cells, which would count into every arc
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# parasitics of the routed layout
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).spef
if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

set corner $::env(FLOW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib

# abstract and netlist once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
    write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).v
}
