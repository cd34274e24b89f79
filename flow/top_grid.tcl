# The supply grid rebuilt on the routed layout with the ring's final spacing, the last step of the
# ECO stage. Only TopMetal1, TopVia2 and TopMetal2 may change: every other supply shape and via,
# and the supply nets' bond-pad ports, which the rip-up takes with it, must come back exactly as
# they were, or the step fails.
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set top_layers {TopMetal1 TopVia2 TopMetal2}

proc grid_shapes {block top_layers} {
    set kept {}
    set top 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [[$sbox getTechVia] getName] : [[$sbox getBlockVia] getName]}]
                    set layers {}
                    foreach box [$sbox getViaBoxes] {
                        lappend layers [[$box getTechLayer] getName]
                    }
                    set shape [list [$net getName] via $via [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                    set shape [list [$net getName] [lindex $layers 0] [$sbox getWireShapeType] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                set on_top 0
                foreach layer $layers {
                    if {$layer in $top_layers} {
                        set on_top 1
                    }
                }
                if {$on_top} {
                    incr top
                } else {
                    lappend kept $shape
                }
            }
        }
    }
    return [list [lsort $kept] $top]
}

proc supply_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach bpin [$bterm getBPins] {
            set boxes {}
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lappend pins [list [$bpin getPlacementStatus] [lsort $boxes]]
        }
        lappend ports [list [$bterm getName] [$net getName] [$bterm getIoType] [$bterm getSigType] [$bterm isSpecial] [lsort $pins]]
    }
    return [lsort $ports]
}

lassign [grid_shapes $block $top_layers] shapes_before top_before
set ports_before [supply_ports $block]

set ::env(FLOW_RING_SPACING) 6.0
source $::env(FLOW_PDN)
pdngen -ripup
pdngen -failed_via_report $::env(FLOW_REPORTS)/top_grid_failed_vias.rpt

# the rip-up removes the supply nets' ports: put them back as they were
foreach port $ports_before {
    lassign $port name net_name io_type sig_type special pins
    if {[$block findBTerm $name] ne "NULL"} {
        continue
    }
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    if {$special} {
        $bterm setSpecial
    }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
        }
        $bpin setPlacementStatus $status
    }
}

lassign [grid_shapes $block $top_layers] shapes_after top_after
set ports_after [supply_ports $block]
set failed 0
if {$shapes_after ne $shapes_before} {
    set lost 0
    set added 0
    foreach shape $shapes_before {
        if {$shape ni $shapes_after} {
            incr lost
        }
    }
    foreach shape $shapes_after {
        if {$shape ni $shapes_before} {
            incr added
        }
    }
    utl::warn FLW 971 "top grid: $lost supply shapes below TopMetal1 lost and $added added"
    set failed 1
}
if {$ports_after ne $ports_before} {
    utl::warn FLW 972 "top grid: the supply ports differ from the routed layout's"
    set failed 1
}
if {[file exists $::env(FLOW_REPORTS)/top_grid_failed_vias.rpt]} {
    utl::warn FLW 973 "top grid: vias could not be made, see top_grid_failed_vias.rpt"
    set failed 1
}
if {$failed} {
    utl::error FLW 974 "top grid: the rebuilt grid changed more than its top metals"
}
utl::info FLW 970 "top grid: [llength $shapes_before] supply shapes below TopMetal1 and [llength $ports_before] supply ports unchanged, $top_before top-metal shapes replaced by $top_after"

write_db $::env(FLOW_ECO_DB)
write_def $::env(FLOW_ECO_DEF)
