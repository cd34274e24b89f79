set block [ord::get_db_block]
set db [ord::get_db]

proc pad_inst {port} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_pad_$port.* [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    utl::error FLW 941 "no pad for $port"
}

proc pad_net {port pin} {
    return [[[pad_inst $port] findITerm $pin] getNet]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the net that a clock load passes its clock on to, or NULL at a sink
proc clock_onward {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate\w*)_\d+$} [$master getName]] && $pin eq "A"} {
        return [output_net [$iterm getInst]]
    }
    if {[string match sg13g2_slgcp_* [$master getName]] && $pin eq "CLK"} {
        return [output_net [$iterm getInst]]
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc sink_count {net} {
    global sink_counts
    set name [$net getName]
    if {[info exists sink_counts($name)]} {
        return $sink_counts($name)
    }
    set count 0
    foreach iterm [net_loads $net] {
        set onward [clock_onward $iterm]
        if {$onward eq "NULL"} {
            incr count
        } else {
            incr count [sink_count $onward]
        }
    }
    set sink_counts($name) $count
    return $count
}

# the mode's constraints, with the tree built
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
estimate_parasitics -placement

# ungated clk tree nets of rising polarity, each with its driver
set tree_nets {}
set pending [list [list [pad_net clk p2c] 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName] -> kind]} {
            continue
        }
        set onward [clock_onward $iterm]
        if {$onward eq "NULL"} {
            continue
        }
        set polarity [expr {[string match *inv $kind] ? !$inverted : $inverted}]
        if {!$polarity} {
            lappend tree_nets [list $onward $inst]
        }
        lappend pending [list $onward $polarity]
    }
}
utl::info FLW 942 "[llength $tree_nets] rising nets on the ungated clk tree"

# registers within a few cells of a macro's pins, those that launch into it and those that capture from it
proc partner_registers {macro} {
    set found {}
    set visited {}
    set pending {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend pending [list $net [$iterm isOutputSignal] 0]
        }
    }
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net forward depth
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]] || $depth > 4} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] == $forward} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdfrbp* $master]} {
                lappend found $inst
            } elseif {![string match RM_IHPSG13_* $master]} {
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [$other isOutputSignal] == $forward && [[$other getNet] getSigType] eq "SIGNAL"} {
                        lappend pending [list [$other getNet] $forward [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc pin_arrival {inst pin} {
    return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] arrival_max_rise]
}

# Each SRAM gets a buffer of its own, hung where the tree's arrival plus that buffer comes a
# lead ahead of the mean clock arrival of its partner registers. The lead is most of the SRAM's own
# hold time (0.3 ns at the fast corner, 0.5 to 0.9 ns at the slow one), which its inputs would
# otherwise need as hold buffers, and the read path, the slowest that the SRAM takes part in, gains
# it as setup margin. After routing the pins land up to 0.56 ns ahead with a lead of 0.5 ns, past
# the 500 ps that the SRAM pins may stand from the mean of their group, so the lead is 0.4 ns.
set sram_pins {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend sram_pins $inst_name $pin_name
}
set buffer_master [$db findMaster sg13g2_buf_4]
# SRAM_CLOCK_LEAD overrides the lead for a comparison run
set sram_lead [expr {[info exists ::env(SRAM_CLOCK_LEAD)] ? $::env(SRAM_CLOCK_LEAD) : 0.4}]

# cost: one picosecond of arrival weighs as much as so many microns of wire
proc nearest_tree_net {tree_nets target pin_x pin_y weight} {
    set best ""
    foreach entry $tree_nets {
        lassign $entry net driver
        if {[llength [net_loads $net]] >= 8} {
            continue
        }
        set arrival [pin_arrival $driver [expr {[$driver findITerm X] eq "NULL" ? "Y" : "X"}]]
        lassign [$driver getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set cost [expr {abs($arrival - $target) * $weight * 1000.0 + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $driver $arrival]
        }
    }
    return $best
}

proc mean_arrival {registers} {
    set arrivals [lmap register $registers {pin_arrival $register CLK}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc hang_buffer {buffer net driver pin_x pin_y} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
}

# first pick from a nominal stage delay
set stage_delay 0.12
set hung 0
set srams {}
dict for {inst_name pin_names} $sram_pins {
    set inst [$block findInst $inst_name]
    set partners [partner_registers $inst]
    set partner_mean [mean_arrival $partners]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
    lassign [nearest_tree_net $tree_nets [expr {$partner_mean - $stage_delay - $sram_lead}] $pin_x $pin_y 3.0] cost net driver arrival

    set buffer [odb::dbInst_create $block $buffer_master clock_sram_$hung]
    set sram_net [odb::dbNet_create $block clock_sram_net_$hung]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $sram_net
    }
    hang_buffer $buffer $net $driver $pin_x $pin_y
    lappend srams [list $inst $pin_names $partners $buffer $pin_x $pin_y]
    utl::info FLW 944 [format "%s on %s at %.3f ns, %d partner registers at %.3f ns on average" \
        $inst_name [$net getName] $arrival [llength $partners] $partner_mean]
    incr hung
}

# The buffer's stage came out 0.2 to 0.6 ns slower than the nominal 0.12 ns, with its wire to the
# SRAM pins and the load it puts on the tree net, which left some SRAMs clocked after their
# partners. So each SRAM tries the tree nets nearest to its target in turn, and keeps the one
# whose estimated lead comes closest.
proc sram_lead_now {inst pin_names partners} {
    estimate_parasitics -placement
    set sram_arrival [tcl::mathfunc::max {*}[lmap pin_name $pin_names {pin_arrival $inst $pin_name}]]
    return [expr {[mean_arrival $partners] - $sram_arrival}]
}

# A lead more than 40 ps past the aim counts as a miss, because the routed SRAM pins may stand
# no more than 500 ps from the mean of their registers.
proc lead_miss {lead aim} {
    return [expr {abs($lead - $aim) + ($lead > $aim + 0.04 ? 1.0 : 0.0)}]
}

proc tree_net_candidates {tree_nets target pin_x pin_y count} {
    set ranked {}
    foreach entry $tree_nets {
        lassign $entry net driver
        if {[llength [net_loads $net]] >= 8} {
            continue
        }
        set arrival [pin_arrival $driver [expr {[$driver findITerm X] eq "NULL" ? "Y" : "X"}]]
        lassign [$driver getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        lappend ranked [list [expr {abs($arrival - $target) * 3000.0 + $distance}] $net $driver]
    }
    return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

# a second pass for those whose net later took another SRAM
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach entry $srams {
        lassign $entry inst pin_names partners buffer pin_x pin_y
        set lead [sram_lead_now $inst $pin_names $partners]
        if {$pass > 1 && [lead_miss $lead $sram_lead] <= 0.04} {
            continue
        }
        set stage [expr {[tcl::mathfunc::max {*}[lmap pin_name $pin_names {pin_arrival $inst $pin_name}]] - [pin_arrival $buffer A]}]
        set best [list [lead_miss $lead $sram_lead] [[$buffer findITerm A] getNet] "" $lead]
        set target [expr {[mean_arrival $partners] - $sram_lead - $stage}]
        foreach candidate [tree_net_candidates $tree_nets $target $pin_x $pin_y 8] {
            lassign $candidate cost net driver
            hang_buffer $buffer $net $driver $pin_x $pin_y
            set lead [sram_lead_now $inst $pin_names $partners]
            if {[lead_miss $lead $sram_lead] < [lindex $best 0]} {
                set best [list [lead_miss $lead $sram_lead] $net $driver $lead]
            }
        }
        lassign $best miss net driver lead
        if {$driver eq ""} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
        }
        hang_buffer $buffer $net $driver $pin_x $pin_y
        utl::info FLW 938 [format "pass %d: %s on %s, %.3f ns ahead of its partners" $pass [$inst getName] [$net getName] $lead]
    }
}

# a clock with few registers gets no tree of its own, so its source net is buffered by hand
set clock_sources [list [pad_net rx_clk p2c] [pad_net spi_sck p2c]]
foreach inst [$block getInsts] {
    if {[string match *clock_mux* [$inst getName]]} {
        lappend clock_sources [output_net $inst]
    }
}
foreach net $clock_sources {
    foreach iterm [net_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_sdfrbp* [$master getName]] || [string match sg13g2_slgcp_* [$master getName]]} {
            set name [$net getName]
            insert_buffer -net $name -buffer_cell sg13g2_buf_8 -buffer_name clock_root -net_name clock_root_net
            utl::info FLW 945 "$name drove its registers directly and got a root buffer"
            break
        }
    }
}

# the forwarded clock leaves through a buffer of its own, as the tx data leave their pad registers
insert_buffer -load_pins [get_pins [[pad_inst tx_clk] getName]/c2p] -buffer_cell sg13g2_buf_8 -buffer_name tx_clock_buffer -net_name tx_clock_net

# clk trunk: from the pad through the buffers that every clk sink still lies behind
set net [pad_net clk p2c]
set every_sink [sink_count $net]
set trunk [list $net]
while {1} {
    set shared {}
    foreach iterm [net_loads $net] {
        set onward [clock_onward $iterm]
        if {$onward ne "NULL" && [sink_count $onward] == $every_sink} {
            lappend shared $onward
        }
    }
    if {[llength $shared] != 1 || [lindex $shared 0] in $trunk} {
        break
    }
    set net [lindex $shared 0]
    lappend trunk $net
}

create_ndr -name clock_trunk -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 946 "clk trunk of [llength $trunk] nets over $every_sink sinks at twice minimum width"

global_connect

source [file join [file dirname [info script]] scan_reorder.tcl]

# timing repair on the built tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
