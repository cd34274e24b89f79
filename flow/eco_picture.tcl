read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
read_lef $::env(SRAM_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(SRAM_LEF_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(FLOW_DEF)

# only the wires of the nets that the change reconnects stay in the picture's copy
set patched {}
set patch [open $::env(FLOW_PATCH)]
while {[gets $patch line] >= 0} {
    if {![string match "#*" $line] && [string trim $line] ne ""} {
        lassign [split $line "\t"] inst_name pin_name before after
        lappend patched $after
        if {$before ne "-"} {
            lappend patched $before
        }
    }
}
close $patch
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    } elseif {[$net getName] ni $patched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}
save_image -area {1150 600 1400 800} -resolution 0.3 $::env(FLOW_IMAGE)
