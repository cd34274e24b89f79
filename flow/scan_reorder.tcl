# Chains are stitched by placement before the tree exists, so many shift hops ran from an early
# clocked flop into a late one and took hold cells. Here, with the tree built, each chain is stitched
# again, leaf group by leaf group, and the next group is the nearest one whose clock does not come
# later than the last flop's.
set block [ord::get_db_block]
set chain_count 4

# one picosecond of later capture clock weighs as much as three microns of wire
set reorder_weight 3000.0
set reorder_tolerance 0.0

proc reorder_location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc reorder_pad_iterm {port pin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_pad_$port.* [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [$inst findITerm $pin]
        }
    }
    utl::error FLW 955 "no pad for $port"
}

proc reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the tree adds buffers and clones inverters ahead of the sinks, so the walk back is deep
proc reorder_falling_edge {inst} {
    set inverted 0
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [reorder_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(clk)?(inv|buf)_} [[$driver getMaster] getName] -> clock kind]} {
            break
        }
        if {$kind eq "inv"} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return $inverted
}

proc reorder_tail {port} {
    set net [[reorder_pad_iterm $port c2p] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 956 "$port is not driven by a scan flop"
}

proc reorder_arrival {inst} {
    return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] arrival_max_rise]
}

proc reorder_distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# hop lengths, and hops into a later clock, of one order of flops
proc reorder_score {order arrivals locations} {
    set length 0.0
    set later 0
    set previous ""
    foreach inst $order {
        if {$previous ne ""} {
            set length [expr {$length + [reorder_distance [dict get $locations $previous] [dict get $locations $inst]]}]
            if {[dict get $arrivals $inst] - [dict get $arrivals $previous] > 0.02} {
                incr later
            }
        }
        set previous $inst
    }
    return [list $length $later]
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend heads [reorder_pad_iterm rx_data_$chain p2c]
    lappend tails [reorder_tail tx_data_$chain]
}

# scan flops with their leaf nets and clock arrivals; spares join no chain
estimate_parasitics -placement
set rising {}
set falling {}
set arrivals [dict create]
set locations [dict create]
set leaf [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    dict set arrivals $inst [reorder_arrival $inst]
    dict set locations $inst [reorder_location $inst]
    dict set leaf $inst [[[$inst findITerm CLK] getNet] getName]
    if {$inst in $tails} {
        continue
    }
    if {[reorder_falling_edge $inst]} {
        lappend falling $inst
    } else {
        lappend rising [concat $inst [dict get $locations $inst]]
    }
}
set flop_count [expr {[llength $rising] + [llength $falling] + $chain_count}]
utl::info FLW 957 "$flop_count scan flops, [llength $falling] of them on the falling edge, [llength [lsort -unique [dict values $leaf]]] leaf nets"

# the present order, for the log
set old_order {}
foreach tail $tails {
    set chain_order [list $tail]
    set inst $tail
    while {1} {
        set net [[$inst findITerm SCD] getNet]
        set found ""
        while {$net ne "NULL"} {
            set driver [reorder_driver $net]
            if {$driver eq ""} {
                break
            }
            if {[string match sg13g2_sdfrbp* [[$driver getMaster] getName]]} {
                set found $driver
                break
            }
            if {[$driver findITerm A] eq "NULL"} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$found eq ""} {
            break
        }
        set chain_order [linsert $chain_order 0 $found]
        set inst $found
    }
    lappend old_order $chain_order
}

# chain lengths differ by one flop at most, and falling-edge flops go first, at the heads
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend members {}
}
set chain 0
foreach inst $falling {
    lset members $chain [concat [lindex $members $chain] $inst]
    set chain [expr {($chain + 1) % $chain_count}]
}

# bands by height as at placement, then within a band: finish the leaf group, else take the
# flop that costs least in wire and later clock
set rising [lsort -real -index 2 $rising]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set room [expr {[lindex $lengths $chain] - [llength [lindex $members $chain]] - 1}]
    set band {}
    foreach entry [lrange $rising $start [expr {$start + $room - 1}]] {
        lappend band [lindex $entry 0]
    }
    incr start $room

    set here [reorder_location [[lindex $heads $chain] getInst]]
    set here_arrival 1e9
    set chain_members [lindex $members $chain]
    if {[llength $chain_members] > 0} {
        set here [dict get $locations [lindex $chain_members end]]
        set here_arrival [dict get $arrivals [lindex $chain_members end]]
    }
    set here_leaf ""
    set left [dict create]
    foreach inst $band {
        dict set left $inst 1
    }
    set ordered {}
    while {[dict size $left] > 0} {
        set best ""
        set best_cost 0.0
        set same_leaf 0
        dict for {inst unused} $left {
            if {[dict get $leaf $inst] eq $here_leaf} {
                set same_leaf 1
                break
            }
        }
        dict for {inst unused} $left {
            if {$same_leaf && [dict get $leaf $inst] ne $here_leaf} {
                continue
            }
            set later [expr {[dict get $arrivals $inst] - $here_arrival - $reorder_tolerance}]
            set cost [expr {[reorder_distance $here [dict get $locations $inst]] + ($later > 0 ? $later * $reorder_weight : 0.0)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $inst
                set best_cost $cost
            }
        }
        lappend ordered $best
        dict unset left $best
        set here [dict get $locations $best]
        set here_arrival [dict get $arrivals $best]
        set here_leaf [dict get $leaf $best]
    }
    lset members $chain [concat $chain_members $ordered [lindex $tails $chain]]
}

# the old scan wiring comes off, with the repair buffers that drove only scan inputs
foreach chain_members $members {
    foreach inst $chain_members {
        [$inst findITerm SCD] disconnect
    }
}
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(load_slew|max_cap|fanout|max_length|wire)\d} [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
            if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
                odb::dbNet_destroy $input
            }
        }
    }
}
utl::info FLW 958 "$removed repair buffers that drove only scan inputs removed"

# stitch: head pad, then flops Q to SCD, ending on the tail register that drives the output pad
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [[lindex $heads $chain] getNet]
    set index 0
    foreach inst [lindex $members $chain] {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_hop_${chain}_$index]
            $q connect $previous
        }
        incr index
    }
    lassign [reorder_score [lindex $old_order $chain] $arrivals $locations] old_length old_later
    lassign [reorder_score [lindex $members $chain] $arrivals $locations] new_length new_later
    utl::info FLW 959 [format "scan chain %d: %d flops, hops %.0f um long (%.0f before), %d into a clock over 20 ps later (%d before)" \
        $chain [llength [lindex $members $chain]] $new_length $old_length $new_later $old_later]
}
