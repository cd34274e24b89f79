# The nets that the functional ECO's first repair finds "into or over blocks that need sharper
# edges" (RSZ-9972), on the routed database that the ECO starts from: the same extraction and
# repair as flow/eco.tcl, with each net that the repair changes listed with its slew before and
# after, at its macro pins or its worst load, and whether its route crosses a macro.
#
# Environment: FLOW_SLOW_LIBS, FLOW_FAST_LIBS, FLOW_DB, FLOW_SDC, PLATFORM_DIR, FLOW_REPORTS.

define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow via_resistance.tcl]
source [file join [file dirname [info script]] .. flow async_clears.tcl]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap*}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
file mkdir $::env(FLOW_REPORTS)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $::env(FLOW_REPORTS) sharp_edges.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}

# macros that a net's wiring box overlaps, a coarse sign of a route over them
proc macros_crossed {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set wire_box [$wire getBBox]
    if {$wire_box eq "NULL" || $wire_box eq ""} {
        return {}
    }
    set crossed {}
    foreach macro $::macros {
        set box [$macro getBBox]
        if {[$wire_box xMax] > [$box xMin] && [$wire_box xMin] < [$box xMax] &&
            [$wire_box yMax] > [$box yMin] && [$wire_box yMin] < [$box yMax]} {
            lappend crossed [$macro getName]
        }
    }
    return $crossed
}

# worst slew over a net's loads at the slow corner, with the pin and its limit
proc load_slew {net_name} {
    set worst {0.0 none none}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
        }
    }
    return $worst
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [[$inst getMaster] getName]
    }
    return $state
}

set before [cell_state]
set net_slews [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    dict set net_slews [$net getName] [load_slew [$net getName]]
}

# slew at the slow corner on every SRAM input pin, worst first
proc sram_pin_slews {label count} {
    set rows {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne ""} {
            lappend rows [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
        }
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    puts "SRAM $label: [llength $rows] input pins, worst slews:"
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
        puts [format "SRAM %s %.3f %s (net %s)" $label {*}$row]
    }
}
sram_pin_slews before 14

# NOISE_CURES=0 leaves the cures of nets into and over blocks out of the repair, so the two runs'
# changes tell these nets from the slew and capacitance repairs
if {[info exists ::env(NOISE_CURES)] && $::env(NOISE_CURES) eq "0"} {
    set_signoff_parts -noise_cures 0
}
puts "PROBE repair"
repair_design -cap_margin 10 -slew_margin 10

# each cell that the repair resized or added, with the net that it drives: its worst load before
# and after at the slow corner, its macro pins, and the macros that its wiring box overlaps
proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc macro_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

estimate_parasitics -global_routing
set changes 0
dict for {name master} [cell_state] {
    if {![dict exists $before $name]} {
        set kind "added $master"
    } elseif {[dict get $before $name] ne $master} {
        set kind "[dict get $before $name] to $master"
    } else {
        continue
    }
    incr changes
    set inst [$block findInst $name]
    set net [driven_net $inst]
    set from [input_net $inst]
    set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
    set slew_before [expr {[dict exists $net_slews $net_name] ? [lindex [dict get $net_slews $net_name] 0] : "new"}]
    set source_before [expr {$from ne "NULL" && [dict exists $net_slews [$from getName]] ? [lindex [dict get $net_slews [$from getName]] 0] : "new"}]
    lassign [load_slew $net_name] slew_after worst_pin
    puts [format "CHANGE %-16s %-30s drives %-12s worst load %s -> %.3f ns at %s; input net %s was %s; macro pins %s; wiring over %s" \
        $name $kind $net_name $slew_before $slew_after $worst_pin \
        [expr {$from eq "NULL" ? "none" : [$from getName]}] $source_before \
        [expr {$net eq "NULL" ? "" : [join [macro_pins $net] ,]}] \
        [expr {$net eq "NULL" ? "" : [join [macros_crossed $net] ,]}]]
}
puts "CHANGES $changes"
sram_pin_slews after 4
