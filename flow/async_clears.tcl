# Asynchronous clears that come from an input pad without a register between.
#
# spi_cs_n clears the SPI frame flops (bit count, request, read shift register) through the
# frame clear gate, because spi_sck stops between frames. Such a net has no timing check
# that would see a glitch on it, so it gets a strong buffer right under its pad, a wiring rule
# of double spacing from the pad to the clear pins, and the SPI target is placed at its pads
# (flow/place.tcl), which keeps the tree short.

set ::clear_buffer_cell sg13g2_buf_16
set ::clear_ndr_name async_clear_2s
set ::clear_pins {RESET_B SET_B}

# the output pin of an instance, or "" if it has none or more than one
proc clear_output {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] == 1} {
        return [lindex $outputs 0]
    }
    return ""
}

# a register or latch has a clock or gate pin; the trace stops there
proc clear_is_register {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
            return 1
        }
    }
    return 0
}

# nets from a pad's core-side pin through combinational cells to set or reset pins;
# returns {nets clear_pin_count}, with no nets if no set or reset pin is reached
proc clear_tree {net} {
    set nets {}
    set reached 0
    set front [list $net]
    set seen [dict create [$net getName] 1]
    for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach n $front {
            lappend nets $n
            foreach iterm [$n getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[clear_is_register $inst]} {
                    if {[[$iterm getMTerm] getName] in $::clear_pins} {
                        incr reached
                    }
                    continue
                }
                set out [clear_output $inst]
                if {$out eq "" || [$out getNet] eq "NULL"} {
                    continue
                }
                set out_net [$out getNet]
                if {![dict exists $seen [$out_net getName]]} {
                    dict set seen [$out_net getName] 1
                    lappend next $out_net
                }
            }
        }
        set front $next
    }
    if {$reached == 0} {
        return [list {} 0]
    }
    # keep only the nets that lead to a clear pin
    set kept {}
    foreach n $nets {
        if {[clear_leads_to_pin $n 16]} {
            lappend kept $n
        }
    }
    return [list $kept $reached]
}

proc clear_leads_to_pin {net depth} {
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[clear_is_register $inst]} {
            if {[[$iterm getMTerm] getName] in $::clear_pins} {
                return 1
            }
            continue
        }
        set out [clear_output $inst]
        if {$out ne "" && [$out getNet] ne "NULL" && [clear_leads_to_pin [$out getNet] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# the input pads and the nets of their clear trees: a list of {pad_inst nets clear_pins}
proc clear_pads {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
            continue
        }
        set p2c [$inst findITerm p2c]
        if {$p2c eq "NULL" || [$p2c getNet] eq "NULL"} {
            continue
        }
        lassign [clear_tree [$p2c getNet]] nets reached
        if {$reached > 0} {
            lappend found [list $inst $nets $reached]
        }
    }
    return $found
}

proc clear_iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a free place for width_dbu in the row nearest to (x, y), as close to x as the row allows
proc clear_free_place {x y width_dbu} {
    set block [ord::get_db_block]
    set best_row ""
    set best_distance ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best_row eq "" || $distance < $best_distance} {
            set best_row $row
            set best_distance $distance
        }
    }
    set box [$best_row getBBox]
    set site_width [[$best_row getSite] getWidth]
    set row_y [$box yMin]
    # fixed cells of that row (taps, and anything else fixed) are kept clear of
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set ib [$inst getBBox]
        if {[$ib yMax] > $row_y && [$ib yMin] < [$box yMax]} {
            lappend taken [list [$ib xMin] [$ib xMax]]
        }
    }
    set start [expr {[$box xMin] + (($x - $width_dbu / 2 - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
        foreach sign {1 -1} {
            set left [expr {$start + $sign * $step * $site_width}]
            set right [expr {$left + $width_dbu}]
            if {$left < [$box xMin] || $right > [$box xMax]} {
                continue
            }
            set free 1
            foreach span $taken {
                if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return [list $left $row_y [$best_row getOrient]]
            }
        }
    }
    utl::error FLW 960 "no free place near the pad at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# a strong buffer on the row nearest to each such pad's core-side pin, fixed and kept
proc buffer_clear_pads {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clear_buffer_cell]
    foreach entry [clear_pads] {
        lassign $entry pad nets reached
        set p2c [$pad findITerm p2c]
        set net [$p2c getNet]
        lassign [clear_iterm_center $p2c] x y
        lassign [clear_free_place $x $y [$master getWidth]] left bottom orient
        set name [string map {. _} [$pad getName]]_clear_buffer
        set buffer [insert_buffer -buffer_cell $::clear_buffer_cell -net [$net getName] \
                    -location [list [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom]] \
                    -buffer_name $name -net_name ${name}_pad]
        set inst [$block findInst [get_full_name $buffer]]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        set_dont_touch [$inst getName]
        # the pad's own short net keeps the buffer as its only load: repairs would put a weaker
        # buffer ahead of it for the pad pin's slew
        set_dont_touch [[$p2c getNet] getName]
        utl::info FLW 961 "[$pad getName]: $::clear_buffer_cell [$inst getName] at [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom], ahead of $reached clear pins"
    }
}

# double spacing on every net from such a pad to its clear pins; called again after each
# repair that may have added cells on the tree
proc assign_clear_ndr {} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $::clear_ndr_name] eq "NULL"} {
        create_ndr -name $::clear_ndr_name -spacing *2 -width *1
    }
    set count 0
    foreach entry [clear_pads] {
        lassign $entry pad nets reached
        foreach net $nets {
            assign_ndr -ndr $::clear_ndr_name -net [$net getName]
            incr count
        }
        utl::info FLW 962 "[$pad getName]: [llength $nets] nets to $reached clear pins have the rule $::clear_ndr_name"
    }
    return $count
}
