define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
source [file join [file dirname [info script]] async_clears.tcl]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap*}
file mkdir $::env(FLOW_REPORTS)
set flow_dir [file dirname [file normalize [info script]]]

proc extract {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(FLOW_REPORTS)/$name.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc report_mode {name} {
    set report $::env(FLOW_REPORTS)/$name.rpt
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        utl::info FLW 950 [format "%s %s: setup %.3f ns, hold %.3f ns" $name $corner $setup $hold]
    }
    report_checks -path_delay min_max -group_path_count 5 -format end > $report
    report_checks -path_delay min -fields {fanout cap slew} >> $report
    report_checks -path_delay max -fields {fanout cap slew} >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# place and pins of every instance, to find the nets that a repair touched
proc net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# one round of repair on the routed layout: fillers out, repair, legalize, reroute what changed
proc repair_round {name arguments} {
    set block [ord::get_db_block]
    set before [net_state]
    remove_fillers
    global_route -start_incremental
    # clock leaves taken round a macro, and the SRAM clock trim, inside the incremental window so
    # that their nets are rerouted with the rest
    if {$name eq "func"} {
        uplevel #0 [list source [file join $::flow_dir clock_detours.tcl]]
        uplevel #0 [list source [file join $::flow_dir sram_trim.tcl]]
    }
    # the extracted loads can put a macro output or a long net just past its limit, and the
    # routed repair before this stage only saw estimated wires
    if {$name eq "func"} {
        repair_design -cap_margin 10 -slew_margin 10
    }
    repair_timing {*}$arguments
    detailed_placement
    # hold cells on a clear tree bring new nets, which get the tree's wiring rule
    assign_clear_ndr
    set touched 0
    dict for {net_name pins} [net_state] {
        if {![dict exists $before $net_name] || [dict get $before $net_name] ne $pins} {
            set net [$block findNet $net_name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    utl::info FLW 951 "$name repair touched $touched nets"
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_REPORTS)/${name}_drc.rpt -verbose 0
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_antennas
}

proc missed {} {
    foreach corner {slow fast} {
        foreach kind {max min} {
            if {[worst_slack -$kind -corner $corner] < 0.0} {
                return 1
            }
        }
    }
    return 0
}

# Shift mode holds the scan ports against clk with no tree credit, so there only hold is repaired,
# on their input paths. The functional paths through them have several ns to spare. The capture
# cycle also gets hold repair only: its 50 ns period leaves setup met, and its new paths are the
# former crossings, bounded in function by the clk period, and the tester's inputs.
set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
extract ${mode}_before
report_mode ${mode}_before
if {[missed] || $mode eq "func"} {
    if {$mode eq "func"} {
        repair_round $mode {-setup_margin 0.0 -hold_margin 0.05}
    } else {
        repair_round $mode {-hold -hold_margin 0.05}
    }
    extract ${mode}_after
    report_mode ${mode}_after
    if {$mode eq "func"} {
        sram_report "lead after the ECO" $sram_groups
    }
}

write_db $::env(FLOW_ECO_DB)
write_def $::env(FLOW_ECO_DEF)
