set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set column_width 20.0

proc pad_iterm {port pin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_pad_$port.* [$inst getName]]} {
            return [$inst findITerm $pin]
        }
    }
    utl::error FLW 931 "no pad for $port"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a flop clocked through an odd number of inverters takes the falling edge
proc falling_edge {inst} {
    set inverted 0
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName] -> kind]} {
            break
        }
        if {$kind eq "inv"} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return $inverted
}

# scan flops, falling-edge ones apart
set rising {}
set falling {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    if {[falling_edge $inst]} {
        lappend falling $inst
    } else {
        lappend rising [concat $inst [location $inst]]
    }
}
set flop_count [expr {[llength $rising] + [llength $falling]}]
utl::info FLW 930 "$flop_count scan flops, [llength $falling] of them on the falling edge"

# heads and tails, paired by height so each chain crosses the die in its own band
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [pad_iterm rx_data_$chain p2c]
    set tail [pad_iterm tx_data_$chain c2p]
    lappend heads [concat $head [location [$head getInst]]]
    lappend tails [concat $tail [location [$tail getInst]]]
}
set heads [lsort -real -index 2 $heads]
set tails [lsort -real -index 2 $tails]

# chain lengths differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}

# falling-edge flops go first, at the heads
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend members {}
}
set chain 0
foreach inst $falling {
    lset members $chain [concat [lindex $members $chain] $inst]
    set chain [expr {($chain + 1) % $chain_count}]
}

# bands by height, each ordered west to east in columns that alternate up and down
set rising [lsort -real -index 2 $rising]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set room [expr {[lindex $lengths $chain] - [llength [lindex $members $chain]]}]
    set band [lrange $rising $start [expr {$start + $room - 1}]]
    incr start $room
    set keyed {}
    foreach entry $band {
        lassign $entry inst x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $key]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        lappend ordered [lindex $entry 0]
    }
    lset members $chain [concat [lindex $members $chain] $ordered]
}

# a chain never ends on a synchronizer's first stage
proc first_stage {inst} {
    return [string match *first_stage* [$inst getName]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set list [lindex $members $chain]
    set last [expr {[llength $list] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $list $index]]} {incr index -1} {}
    if {$index < 0} {
        utl::error FLW 932 "chain $chain holds only first stages"
    }
    if {$index != $last} {
        set swap [lindex $list $index]
        lset list $index [lindex $list $last]
        lset list $last $swap
        lset members $chain $list
    }
}

# stitch: head pad, flops Q to SCD, tail through a test_mode mux ahead of the output pad
set test_mode [[pad_iterm test_mode p2c] getNet]
set mux_master [$db findMaster sg13g2_mux2_2]
set core [$block getCoreArea]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [[lindex [lindex $heads $chain] 0] getNet]
    set index 0
    foreach inst [lindex $members $chain] {
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_${chain}_$index]
            $q connect $previous
        }
        incr index
    }

    set pad_pin [lindex [lindex $tails $chain] 0]
    set functional [$pad_pin getNet]
    set mux_net [odb::dbNet_create $block scan_out_$chain]
    set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    $pad_pin disconnect
    $pad_pin connect $mux_net
    [$mux findITerm X] connect $mux_net

    # at the functional driver, so the data and the forwarded clock keep alike wires to their pads
    set driver ""
    foreach iterm [$functional getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        set x [[$driver getBBox] xMin]
        set y [[$driver getBBox] yMin]
    } else {
        lassign [lrange [lindex $tails $chain] 1 2] pad_x pad_y
        set x [expr {min(max([ord::microns_to_dbu $pad_x], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 20])}]
        set y [expr {min(max([ord::microns_to_dbu $pad_y], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 20])}]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set y [expr {[$box yMax] + [ord::microns_to_dbu 5]}]
        }
    }
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    utl::info FLW 933 "scan chain $chain from [[[lindex [lindex $heads $chain] 0] getInst] getName] to [[$pad_pin getInst] getName]: [llength [lindex $members $chain]] flops"
}

# the shift data tie is no longer read
set tie_net [$block findNet scan_tie_lo]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $tie_net
}
