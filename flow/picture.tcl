read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
read_lef $::env(SRAM_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(SRAM_LEF_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(FLOW_DEF)

save_image -resolution 3.0 $::env(FLOW_IMAGE)
