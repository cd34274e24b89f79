# strap sizes, to be set from the IR and EM results
set rail_width 0.44
set strap_width 3.0
set strap_pitch 100.0
set strap_offset 25.0
set ring_width 12.0
set ring_offset 6.0

# The ring's lines end 6 um apart (the kit's TM2.bR). The floorplan builds them 4 um apart, as
# release 1.2 was placed, because the placer reads the whole grid and any change to it moves
# every cell; top_grid.tcl rebuilds the grid's top metals after the routed ECO.
set ring_spacing [expr {[info exists ::env(FLOW_RING_SPACING)] ? $::env(FLOW_RING_SPACING) : 4.0}]
set macro_stripe_width 3.0
set macro_stripe_pitch 20.0
set macro_stripe_offset 5.0

# supply nets of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, ring in the ring gap joined to the core supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins are upright on Metal4, so Metal5 stripes cross them and reach up to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
    -offset $macro_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
