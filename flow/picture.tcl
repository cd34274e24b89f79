read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
read_lef $::env(SRAM_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(SRAM_LEF_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(FLOW_DEF)

# routed layouts show every wire, so their picture is drawn coarser to stay small
set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 3.0}]
save_image -resolution $resolution $::env(FLOW_IMAGE)
