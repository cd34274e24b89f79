# Coupling on the nets that clear or reset registers, from the router's own extraction.
#
# Reads a routed database, extracts it with the couplings listed by pairs of nets, and reports
#  - every net that reaches an asynchronous set or reset pin and is not driven by a tie cell,
#  - the nets from the reset synchronizers' second stages and from the datapath reset register
#    through buffers and inverters to their loads (synchronous resets: a glitch there is timed),
# each with its driver, load count, total and coupled capacitance, the coupled share, the layers'
# wire length and its wiring rule. The run fails if a net on an asynchronous clear tree from an
# input pad has no wiring rule, or if none is found.
#
# Environment: FLOW_LIBS, FLOW_DB, PLATFORM_DIR, FLOW_REPORT; CLEAR_NETS_FAULT=1 drops one net's rule.

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow via_resistance.tcl]
source [file join [file dirname [info script]] .. flow async_clears.tcl]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -pairs -for_timing

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
    }
    return "none"
}

proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# total and coupled capacitance in fF from the coupling report's first line
proc couplings {net} {
    sta::redirect_string_begin
    report_net_couplings [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> total coupled]} {
        utl::error FLW 970 "no coupling figures for [$net getName]: $text"
    }
    return [list $total $coupled]
}

proc rule_of {net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return "default"
    }
    return [$rule getName]
}

set report [open $::env(FLOW_REPORT) w]
proc line {text} {
    puts $::report $text
    puts $text
}

proc net_line {kind net} {
    lassign [couplings $net] total coupled
    set share [expr {$total > 0 ? $coupled / $total : 0.0}]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    line [format "%-10s %-52s %7.2f %7.2f %6.1f%% %4d %-16s %s" $kind [$net getName] $total $coupled \
          [expr {100.0 * $share}] $loads [rule_of $net] [driver_of $net]]
    return $share
}

line [format "%-10s %-52s %7s %7s %7s %4s %-16s %s" kind net total_fF coupled share load rule driver]

# the bad case: one clear net loses its rule
if {[info exists ::env(CLEAR_NETS_FAULT)] && $::env(CLEAR_NETS_FAULT) eq "1"} {
    set victim [lindex [lindex [lindex [clear_pads] 0] 1] end]
    $victim setNonDefaultRule NULL
    utl::warn FLW 973 "the rule of [$victim getName] is dropped for the bad case"
}

# asynchronous clear trees from input pads
set missing 0
set tree_nets 0
set on_tree [dict create]
foreach entry [clear_pads] {
    lassign $entry pad nets reached
    foreach net $nets {
        if {[dict exists $on_tree [$net getName]]} {
            continue
        }
        dict set on_tree [$net getName] 1
        net_line pad-clear $net
        incr tree_nets
        if {[rule_of $net] ne $::clear_ndr_name} {
            line "FAIL [$net getName] on the clear tree of [$pad getName] has no $::clear_ndr_name rule"
            incr missing
        }
    }
}

# every other net into a set or reset pin that is not a constant
set others 0
set tied 0
set seen [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::clear_pins} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[string match sg13g2_tie* [driver_master $net]]} {
            incr tied
            continue
        }
        if {![dict exists $on_tree [$net getName]]} {
            net_line clear $net
            incr others
        }
    }
}

# synchronous reset trees: from the synchronizers' second stages and the datapath reset register
set roots {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_core.u_*reset_sync.second_stage*} $name] || [string match {u_core.datapath_reset$*} $name]} {
        lappend roots $inst
    }
}
set worst 0.0
set worst_net ""
set reset_nets 0
foreach root $roots {
    set front [list [[clear_output $root] getNet]]
    set visited [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            incr reset_nets
            lassign [couplings $net] total coupled
            set share [expr {$total > 0 ? $coupled / $total : 0.0}]
            if {$share > $worst} {
                set worst $share
                set worst_net $net
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[string match {sg13g2_buf_*} [$master getName]] || [string match {sg13g2_inv_*} [$master getName]]} {
                    set out [clear_output [$iterm getInst]]
                    if {$out ne "" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    line "sync-reset [$root getName]: [dict size $visited] nets in its buffer tree"
}
if {$worst_net ne ""} {
    net_line worst-sync $worst_net
}

line "clear trees from input pads: $tree_nets nets, $missing without the rule"
line "other nets into set or reset pins: $others (and $tied driven by tie cells)"
line "synchronous reset trees: [llength $roots] roots, $reset_nets nets, worst coupled share [format %.1f%% [expr {100.0 * $worst}]]"
close $report
if {$tree_nets == 0 || [llength $roots] == 0} {
    utl::error FLW 971 "no clear tree or reset root found"
}
if {$missing > 0} {
    utl::error FLW 972 "$missing nets of a clear tree have no wiring rule"
}
