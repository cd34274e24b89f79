# SRAM clock trim on the routed layout, sourced by the functional ECO ahead of its repair round.
#
# The tree's hook (clock_finish.tcl) hangs each SRAM's clock buffer so that the SRAM is clocked
# 0.4 ns ahead of the mean clock arrival of the registers that talk to it, judged on placed wires.
# After routing, some SRAMs come out further ahead than that estimate: in release 1.0.2 the sorter
# RAMs 0 and 3 stood 0.492 and 0.482 ns ahead with the flow's extraction and 0.522 and 0.513 ns with
# the sign-off's, past the project's 0.5 ns bar for SRAM clock pins, while the others grew by
# 0.00 to 0.08 ns. Here the lead is read on the extracted wires, and an SRAM whose lead is past
# SRAM_TRIM_LEAD (default 0.45 ns, which leaves the 0.03 ns that the sign-off's extraction added in
# 1.0.2 and 0.02 ns more) gets buf_1 stages ahead of its clock buffer, one at a time, until its
# lead is within it, at most three. The registers are found as check_port_skew.tcl finds them:
# those whose outputs reach the SRAM's inputs and those that its outputs reach.

set sram_trim_lead [expr {[info exists ::env(SRAM_TRIM_LEAD)] ? $::env(SRAM_TRIM_LEAD) : 0.45}]
set sram_trim_stages 3

proc trim_clock_pins_ahead {pins} {
    set found {}
    foreach pin $pins {
        if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "CLK"} {
            dict set found [get_full_name $pin] $pin
        }
    }
    return [dict values $found]
}

proc trim_clock_pins_behind {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin lib_pin_name] ne "D"} {
            continue
        }
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $other lib_pin_name] eq "CLK"} {
                dict set found [get_full_name $other] $other
            }
        }
    }
    return [dict values $found]
}

# the SRAM's clock pins and the clock pins of its registers
proc trim_sram_groups {} {
    set groups {}
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        set clock_pins {}
        set input_pins {}
        set output_pins {}
        foreach pin [get_pins -of_objects $macro] {
            if {[string match *CLK [get_property $pin lib_pin_name]]} {
                lappend clock_pins $pin
            } elseif {[get_property $pin direction] eq "input"} {
                lappend input_pins $pin
            } else {
                lappend output_pins $pin
            }
        }
        set registers [trim_clock_pins_ahead [get_fanin -to $input_pins -startpoints_only -flat -trace_arcs enabled]]
        set registers [concat $registers [trim_clock_pins_behind [get_fanout -from $output_pins -endpoints_only -flat -trace_arcs enabled]]]
        if {[llength $registers] == 0} {
            utl::error FLW 960 "[get_full_name $macro]: no registers talk to it"
        }
        lappend groups [list $macro $clock_pins $registers]
    }
    return $groups
}

# lead of the SRAM's earliest clock pin ahead of its registers' mean, latest arrivals (the slow corner)
proc trim_lead {clock_pins registers} {
    set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    return [expr {$mean - $earliest}]
}

# the cell that drives the SRAM's clock pins: the hook's own buffer
proc trim_clock_buffer {clock_pins} {
    set drivers [lsort -unique [lmap pin $clock_pins {
        get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    }]]
    if {[llength $drivers] != 1} {
        utl::error FLW 961 "clock pins [lmap pin $clock_pins {get_full_name $pin}] have drivers $drivers"
    }
    return [lindex $drivers 0]
}

proc sram_report {label groups} {
    foreach group $groups {
        lassign $group macro clock_pins registers
        utl::info FLW 962 [format "%s: %s %.3f ns ahead of %d registers" $label [get_full_name $macro] \
            [trim_lead $clock_pins $registers] [llength $registers]]
    }
}

set sram_groups [trim_sram_groups]
sram_report "lead before trim" $sram_groups
set trimmed 0
foreach group $sram_groups {
    lassign $group macro clock_pins registers
    set buffer [trim_clock_buffer $clock_pins]
    for {set stage 1} {$stage <= $sram_trim_stages && [trim_lead $clock_pins $registers] > $sram_trim_lead} {incr stage} {
        set made [insert_buffer -load_pins [get_pins $buffer/A] -buffer_cell sg13g2_buf_1 \
            -buffer_name clock_sram_trim_$trimmed -net_name clock_sram_trim_net_$trimmed]
        set name [get_full_name $made]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 963 "insert_buffer made no clock_sram_trim_$trimmed"
        }
        [[$inst findITerm X] getNet] setSigType CLOCK
        set buffer $name
        incr trimmed
        utl::info FLW 964 [format "%s: stage %d (%s) ahead of its clock buffer, lead now %.3f ns on the new wires unextracted" \
            [get_full_name $macro] $stage $name [trim_lead $clock_pins $registers]]
    }
}
utl::info FLW 965 "SRAM clock trim: $trimmed buf_1 stages, lead aimed within $sram_trim_lead ns"
