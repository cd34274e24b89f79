set platform $::env(PLATFORM_DIR)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# wires from the technology rather than the library's wire load
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $sram_views/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram_views/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# cells the flow bars, and the scan flops, which the flow swaps in itself
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
unset_dont_use sg13g2_slgcp_1

# registers stay as written, for the sign-off rtl check and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_NAME) {*}$::env(SYNTH_RTL)
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}
read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# instantiated clock gates stay, also where the enable is constant
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage
write_netlist -flat -paths $::env(SYNTH_NETLIST)
