# Spare cells for metal-only ECOs, created after global placement and legalized by the detailed
# placement that follows. Groups stand on a lattice over the rows, twice as dense each way over the
# placed logic of the cluster banks and the time sorter. Each group holds inverters, NAND2, NOR2,
# a mux, two AND-OR gates and a scan flop, with their inputs on tie cells and their outputs open.
# The gates and tie cells are dont_touch. The flop is not, because the clock tree builder must
# connect its clock pin (ODB-0370). It hangs on the clk net, so that the tree balances it with its
# neighbours and an ECO finds it clocked: a tied clock pin would leave an unclocked register for
# the timing checks, and a clock that a metal-only change brings later would be unbalanced. Its
# data and scan inputs are tied low and its reset high, so it holds 0 and is not on a scan chain.
# Every spare is named spare_g<group>_<cell>_<index>.

set spare_pitch 230.0
set spare_dense_pitch 115.0
set spare_dense_modules {u_core.u_bank_* u_core.u_time_sorter}
# a module's box spans the 10th to the 90th percentile of its cells' positions, so that the few
# cells that the placer pulled towards pads or macros do not stretch it
set spare_quantile 0.1
# function and count in each group; each gets the drive strength that the design uses most
set spare_kinds {inv 3 nand2 2 nor2 2 mux2 1 a21o 1 a22oi 1 sdfrbpq 1}
# loads on one tie cell, the library's default_max_fanout
set spare_tie_fanout 8
# a group's cells fill rows up to this width; the group keeps this clearance to row ends
set spare_row_width 20.0
set spare_clearance 10.0
# step of the search for room around a lattice point that has none
set spare_search_step 5.0
# share of the standard-cell area that the spares should take
set spare_share_low 0.01
set spare_share_high 0.02

set block [ord::get_db_block]

proc spare_um {value} {
    return [ord::microns_to_dbu $value]
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 980 "no master $name for the spare cells"
    }
    return $master
}

# the most used drive strength of a function, from the design's own cells
proc spare_choose_master {block family} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp "^sg13g2_${family}_\[0-9\]+\$" $name]} {
            dict incr counts $name
        }
    }
    if {[dict size $counts] == 0} {
        utl::warn FLW 981 "the design uses no sg13g2_${family}_*, the spares take sg13g2_${family}_1"
        return sg13g2_${family}_1
    }
    set best ""
    set best_count 0
    dict for {name count} $counts {
        if {$count > $best_count} {
            set best $name
            set best_count $count
        }
    }
    utl::info FLW 982 "spare $family: $best, used $best_count times in the design"
    return $best
}

proc spare_is_logic {master} {
    set type [$master getType]
    return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

# the net that the input pad of a port drives into the core
proc spare_pad_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 983 "no port $port for the spare flops' clock"
    }
    foreach pad_iterm [[$bterm getNet] getITerms] {
        foreach iterm [[$pad_iterm getInst] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    utl::error FLW 984 "the pad of $port drives no net"
}

proc spare_quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# one box for each module that a pattern matches, from its placed cells
proc spare_module_boxes {block patterns fraction} {
    set xs [dict create]
    set ys [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern.* $name]} {
                set module [join [lrange [split $name .] 0 1] .]
                set box [$inst getBBox]
                dict lappend xs $module [expr {([$box xMin] + [$box xMax]) / 2}]
                dict lappend ys $module [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    foreach pattern $patterns {
        if {[llength [dict filter $xs key $pattern]] == 0} {
            utl::error FLW 985 "no placed cells match $pattern.*, so the dense spare area is unknown"
        }
    }
    set boxes {}
    dict for {module values} $xs {
        set box [list [spare_quantile $values $fraction] [spare_quantile [dict get $ys $module] $fraction] \
                      [spare_quantile $values [expr {1 - $fraction}]] [spare_quantile [dict get $ys $module] [expr {1 - $fraction}]]]
        utl::info FLW 986 [format "dense spare area over %s: (%.0f %.0f) to (%.0f %.0f) um" $module \
            {*}[lmap value $box {ord::dbu_to_microns $value}]]
        lappend boxes $box
    }
    return $boxes
}

# rows by their lower edge: each entry a list of {xMin xMax orient row}
set row_spans [dict create]
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] $row]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_ys [lsort -integer [dict keys $row_spans]]

# the row that holds x0 to x1 at height y, or an empty list
proc spare_row_span {row_spans y x0 x1} {
    if {![dict exists $row_spans $y]} {
        return {}
    }
    foreach span [dict get $row_spans $y] {
        if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
            return $span
        }
    }
    return {}
}

# places that hold no cell: hard blockages, and macros with their halos
set keep_out {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                   [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# masters, and the design's standard-cell area before the spares
set kinds {}
foreach {family count} $spare_kinds {
    lappend kinds [list $family [spare_master [spare_choose_master $block $family]] $count]
}
set tie_lo [spare_master sg13g2_tielo]
set tie_hi [spare_master sg13g2_tiehi]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[spare_is_logic $master]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# the group's cells, widest first, in rows of the group's width
set members {}
foreach kind $kinds {
    lassign $kind family master count
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list ${family}_$index $master]
    }
}
set low_pins 0
foreach member $members {
    foreach mterm [[lindex $member 1] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK RESET_B}} {
            incr low_pins
        }
    }
}
set tie_count [expr {($low_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
    lappend members [list tielo_$index $tie_lo]
}
lappend members [list tiehi_0 $tie_hi]
set members [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members]

set row_limit [spare_um $spare_row_width]
set layout {}
set row_widths {}
foreach member $members {
    set width [[lindex $member 1] getWidth]
    set placed 0
    for {set row 0} {$row < [llength $row_widths]} {incr row} {
        if {[lindex $row_widths $row] + $width <= $row_limit} {
            lappend layout [list {*}$member $row [lindex $row_widths $row]]
            lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend layout [list {*}$member [llength $row_widths] 0]
        lappend row_widths $width
    }
}
set group_rows [llength $row_widths]
set group_width [tcl::mathfunc::max {*}$row_widths]

# the rows that a group centred at x y takes, or an empty list where it has no room: its rows and
# one row above and below must each run whole across the group and its clearance, clear of the
# blockages and macro halos
proc spare_fit {x y} {
    upvar #0 spare_layout_state state
    dict with state {}
    set index [lsearch -sorted -integer -bisect $row_ys $y]
    set first [expr {$index - $group_rows / 2}]
    if {$index < 0 || $first < 1 || $first + $group_rows >= [llength $row_ys]} {
        return {}
    }
    set x0 [expr {$x - $group_width / 2 - $clearance}]
    set x1 [expr {$x + $group_width / 2 + $clearance}]
    set spans {}
    for {set row [expr {$first - 1}]} {$row <= $first + $group_rows} {incr row} {
        set span [spare_row_span $row_spans [lindex $row_ys $row] $x0 $x1]
        if {$span eq ""} {
            return {}
        }
        if {$row >= $first && $row < $first + $group_rows} {
            lappend spans [list [lindex $row_ys $row] {*}$span]
        }
    }
    set y0 [lindex $row_ys [expr {$first - 1}]]
    set y1 [expr {[lindex $row_ys [expr {$first + $group_rows}]] + $row_height}]
    foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
            return {}
        }
    }
    return $spans
}

# lattice points: every dense point inside a module box, every other one each way elsewhere.
# A point without room moves to the nearest place that has it, by up to a quarter of its own
# pitch each way, so that channels and strips beside the macros get their groups too, and keeps
# half the dense pitch from the groups already placed.
set ratio [expr {int(round($spare_pitch / $spare_dense_pitch))}]
if {abs($ratio * $spare_dense_pitch - $spare_pitch) > 1e-6} {
    utl::error FLW 987 "the spare pitch $spare_pitch is no multiple of the dense pitch $spare_dense_pitch"
}
set dense_boxes [spare_module_boxes $block $spare_dense_modules $spare_quantile]
set core [$block getCoreArea]
set step [spare_um $spare_dense_pitch]
set clearance [spare_um $spare_clearance]
set spacing [expr {$step / 2}]
set search_step [spare_um $spare_search_step]
set ::spare_layout_state [dict create row_ys $row_ys row_spans $row_spans row_height $row_height \
    group_rows $group_rows group_width $group_width clearance $clearance keep_out $keep_out]
set points {}
set moved 0
set skipped 0
for {set j 0} {[$core yMin] + $step / 2 + $j * $step < [$core yMax]} {incr j} {
    set y [expr {[$core yMin] + $step / 2 + $j * $step}]
    for {set i 0} {[$core xMin] + $step / 2 + $i * $step < [$core xMax]} {incr i} {
        set x [expr {[$core xMin] + $step / 2 + $i * $step}]
        set coarse [expr {$i % $ratio == 0 && $j % $ratio == 0}]
        set dense 0
        foreach box $dense_boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                set dense 1
            }
        }
        if {!$coarse && !$dense} {
            continue
        }
        set reach [expr {($dense ? $step : $ratio * $step) / 4}]
        set offsets {}
        for {set dy [expr {-($reach / $row_height) * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
            for {set dx [expr {-($reach / $search_step) * $search_step}]} {$dx <= $reach} {incr dx $search_step} {
                lappend offsets [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
            }
        }
        set found 0
        foreach offset [lsort -integer -index 0 $offsets] {
            lassign $offset distance dx dy
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            set crowded 0
            foreach point $points {
                if {hypot([lindex $point 0] - $px, [lindex $point 1] - $py) < $spacing} {
                    set crowded 1
                    break
                }
            }
            if {$crowded} {
                continue
            }
            set spans [spare_fit $px $py]
            if {$spans ne ""} {
                lappend points [list $px $py $coarse $spans]
                set found 1
                if {$distance > 0} {
                    incr moved
                }
                break
            }
        }
        if {!$found} {
            incr skipped
        }
    }
}
if {[llength $points] == 0} {
    utl::error FLW 988 "no lattice point has room for a spare group"
}

# the clk net, which the spare flops join ahead of the clock tree
set clock_net [spare_pad_net $block clk]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group 0
set dense_groups 0
set gates {}
set spare_area 0.0
set spare_cells 0
set digits [string length [expr {[llength $points] - 1}]]
foreach point $points {
    lassign $point x y coarse spans
    set prefix [format "spare_g%0*d" $digits $group]
    set left [expr {$x - $group_width / 2}]
    set created [dict create]
    foreach entry $layout {
        lassign $entry name master row offset
        lassign [lindex $spans $row] row_y span_x0 span_x1 orient row_object
        set origin [[$row_object getBBox] xMin]
        set cell_x [expr {$origin + (($left + $offset - $origin) / $site_width) * $site_width}]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus PLACED
        dict set created $name $inst
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr spare_cells
    }
    # tie nets: the low ones take spare_tie_fanout loads each, the high one the flop's reset
    set low_nets {}
    dict for {name inst} $created {
        if {[string match tie* $name]} {
            set net [odb::dbNet_create $block ${prefix}_${name}_net]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            if {[string match tielo* $name]} {
                lappend low_nets $net
            } else {
                set high_net $net
            }
        }
    }
    set low_loads 0
    dict for {name inst} $created {
        if {[string match tie* $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch -- [$mterm getName] {
                CLK {$iterm connect $clock_net}
                RESET_B {$iterm connect $high_net}
                default {
                    $iterm connect [lindex $low_nets [expr {$low_loads / $spare_tie_fanout}]]
                    incr low_loads
                }
            }
            if {[$iterm getNet] eq "NULL"} {
                utl::error FLW 992 "spare input [$inst getName]/[$mterm getName] is left open"
            }
        }
        if {![string match sdfrbp* $name]} {
            lappend gates [$inst getName]
        }
    }
    dict for {name inst} $created {
        if {[string match tie* $name]} {
            lappend gates [$inst getName]
        }
    }
    incr group
    if {!$coarse} {
        incr dense_groups
    }
}

# supplies first: no pin of a dont_touch cell can be connected afterwards
global_connect
set_dont_touch [get_cells $gates]

set share [expr {$spare_area / $cell_area}]
utl::info FLW 989 [format "%d spare groups (%d on the %.0f um lattice, %d more over the banks and the sorter at %.0f um), %d moved to find room, %d lattice points without room" \
    $group [expr {$group - $dense_groups}] $spare_pitch $dense_groups $spare_dense_pitch $moved $skipped]
utl::info FLW 990 [format "%d spare cells, %.0f um2 in %d rows of %.1f um: %.2f%% of the %.0f um2 of standard cells; flops on %s" \
    $spare_cells $spare_area $group_rows [ord::dbu_to_microns $group_width] [expr {100 * $share}] $cell_area [$clock_net getName]]
if {$share < $spare_share_low || $share > $spare_share_high} {
    utl::warn FLW 991 [format "spare cells take %.2f%% of the standard-cell area, outside %.0f to %.0f%%" \
        [expr {100 * $share}] [expr {100 * $spare_share_low}] [expr {100 * $spare_share_high}]]
}
