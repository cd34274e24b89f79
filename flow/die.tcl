# core outline, derived from the routed standard-cell area at the utilization target
set core_width 1620.0
set core_height 1780.0

# seal ring and bond pads, pads, ring gap
set seal_and_bond 140.0
set pad_length 180.0
set ring_gap 40.0

set margin [expr {$seal_and_bond + $pad_length + $ring_gap}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"
