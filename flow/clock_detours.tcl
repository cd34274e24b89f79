# Clock leaves that the router took round a macro, sourced by the functional ECO inside its
# incremental window, ahead of the SRAM trim and the repair.
#
# The tree builder clusters sinks by placed distance, so a leaf can take a register on the far
# side of an SRAM from its driver. The router then takes the leaf round the SRAM, and with the
# notch and the core edge beside it that detour can be millimetres long (2.6 mm and 474 ps of
# slew at one clock pin, against 150 ps). A leaf whose routed length is more than
# CLOCK_DETOUR_RATIO times the half perimeter of its pins, and CLOCK_DETOUR_EXTRA um more, hands
# each sink that lies more than twice as far from its driver as from another leaf driver of the
# same parent net, and of the same cell function, to that leaf. The wires of both leaves are
# rerouted with the repair's other nets.

set detour_ratio [expr {[info exists ::env(CLOCK_DETOUR_RATIO)] ? $::env(CLOCK_DETOUR_RATIO) : 3.0}]
set detour_extra [expr {[info exists ::env(CLOCK_DETOUR_EXTRA)] ? $::env(CLOCK_DETOUR_EXTRA) : 500.0}]
set detour_block [ord::get_db_block]
set detour_dbu [$detour_block getDbUnitsPerMicron]

proc detour_point {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc detour_distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::detour_dbu)}]
}

proc detour_function {inst} {
    regsub {_[0-9]+$} [[$inst getMaster] getName] {} function
    return $function
}

set detour_leaves 0
set detour_moves {}
foreach net [$detour_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] == 0 || [llength [$net getBTerms]] > 0} {
        continue
    }

    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] $sinks] {
        lassign [detour_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set half_perimeter [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($detour_dbu)}]
    set length [expr {[[$net getWire] getLength] / double($detour_dbu)}]
    if {$length <= $detour_ratio * $half_perimeter || $length <= $half_perimeter + $detour_extra} {
        continue
    }
    incr detour_leaves

    # the other leaves of the parent net, with drivers of the same function
    set driver_inst [$driver getInst]
    set parent ""
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
        }
    }
    set siblings {}
    if {$parent ne ""} {
        foreach iterm [$parent getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst eq $driver_inst || [detour_function $inst] ne [detour_function $driver_inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend siblings $output
                }
            }
        }
    }

    set own [detour_point $driver]
    set handed 0
    foreach sink $sinks {
        set point [detour_point $sink]
        set own_distance [detour_distance $point $own]
        set best ""
        foreach sibling $siblings {
            set distance [detour_distance $point [detour_point $sibling]]
            if {2.0 * $distance < $own_distance && ($best eq "" || $distance < [lindex $best 1])} {
                set best [list $sibling $distance]
            }
        }
        if {$best ne ""} {
            lappend detour_moves [list $sink [[lindex $best 0] getNet]]
            utl::info FLW 956 [format "clock detour: %s to %s, %.1f um from its driver, %.1f um from the new one" \
                [[$sink getInst] getName] [[[lindex $best 0] getNet] getName] $own_distance [lindex $best 1]]
            incr handed
        }
    }
    utl::info FLW 955 [format "clock detour: %s routed %.0f um over a half perimeter of %.0f um, %d of %d sinks handed on" \
        [$net getName] $length $half_perimeter $handed [llength $sinks]]
}

# the moves are made after the search, so that no leaf is judged with another's sinks
foreach move $detour_moves {
    lassign $move sink target
    $sink disconnect
    $sink connect $target
}
utl::info FLW 957 "clock detours: $detour_leaves leaves, [llength $detour_moves] sinks handed on"
