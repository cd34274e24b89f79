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
set ::clock_tree_built 1
source $::env(FLOW_SDC)
file mkdir $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# cells and places before the change, to show that none moved
set placement_before {}
foreach inst [$block getInsts] {
    lappend placement_before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the patch: every pin with the net it must be on now and the one it leaves
# A pin found on another net than the table says stops the run, so the table can only apply to
# the database that it was written for.
global_route -start_incremental
set touched [dict create]
set changes 0
set patch [open $::env(FLOW_PATCH)]
while {[gets $patch line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line "\t"] inst_name pin_name before after
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 990 "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 991 "no pin $pin_name on $inst_name"
    }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$current ne $before} {
        utl::error FLW 992 "$inst_name/$pin_name is on $current, not $before"
    }
    set target [$block findNet $after]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $after]
        $target setSigType SIGNAL
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $inst setDoNotTouch $keep
    if {$before ne "-"} {
        dict set touched $before 1
    }
    dict set touched $after 1
    incr changes
}
close $patch
utl::info FLW 993 "patch: $changes pins on [dict size $touched] nets"

foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_verilog $::env(FLOW_REPORTS)/patched.v
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_REPORTS)/metal_eco_drc.rpt -verbose 0
check_antennas

set moved 0
foreach entry $placement_before {
    lassign $entry name master location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
if {$moved != 0 || [llength $placement_before] != [llength [$block getInsts]]} {
    utl::error FLW 994 "$moved cells moved or changed, [llength [$block getInsts]] cells for [llength $placement_before]"
}
utl::info FLW 995 "no cell added, moved, resized or removed"

# timing of the changed layout on its own extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_REPORTS)/metal_eco.spef
read_spef -corner slow $::env(FLOW_REPORTS)/metal_eco.spef
read_spef -corner fast $::env(FLOW_REPORTS)/metal_eco.spef
foreach corner {slow fast} {
    utl::info FLW 996 [format "%s: setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set report $::env(FLOW_REPORTS)/metal_eco_timing.rpt
report_checks -path_delay min_max -group_path_count 5 -format end > $report
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -through [get_nets eco_*] -fields {cap slew fanout} >> $report
    report_checks -corner $corner -path_delay min -through [get_nets eco_*] -fields {cap slew fanout} >> $report
    report_checks -corner $corner -path_delay max -to [get_pins u_core.u_time_sorter.base_tag*/D] -fields {cap slew} >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(FLOW_ECO_DB)
