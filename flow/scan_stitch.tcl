set block [ord::get_db_block]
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

# each chain ends on the tx_data pad register of its tail, so no scan-out mux sits on the output path
proc pad_register {port} {
    set net [[pad_iterm $port c2p] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    utl::error FLW 934 "$port is not driven by a scan flop"
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [pad_iterm rx_data_$chain p2c]
    lappend heads [concat $head [location [$head getInst]]]
    lappend tails [pad_register tx_data_$chain]
}

# scan flops, falling-edge ones apart
set rising {}
set falling {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || $inst in $tails} {
        continue
    }
    if {[falling_edge $inst]} {
        lappend falling $inst
    } else {
        lappend rising [concat $inst [location $inst]]
    }
}
set flop_count [expr {[llength $rising] + [llength $falling] + $chain_count}]
utl::info FLW 930 "$flop_count scan flops, [llength $falling] of them on the falling edge"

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

# bands by height, each ordered west to east in columns that alternate up and down, then the tail
set rising [lsort -real -index 2 $rising]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set room [expr {[lindex $lengths $chain] - [llength [lindex $members $chain]] - 1}]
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
    lset members $chain [concat [lindex $members $chain] $ordered [lindex $tails $chain]]
}

# stitch: head pad, then flops Q to SCD, ending on the tail register that drives the output pad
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
    utl::info FLW 933 "scan chain $chain from rx_data_$chain to [[lindex $tails $chain] getName]: [llength [lindex $members $chain]] flops"
}

# the shift data tie is no longer read
set tie_net [$block findNet scan_tie_lo]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $tie_net
}
source [file join [file dirname [info script]] spare_cells.tcl]
