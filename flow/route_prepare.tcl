# the repair after global routing may have put cells on a clear tree, whose new nets get the rule too
source [file join [file dirname [info script]] async_clears.tcl]
assign_clear_ndr

# fill cells go in ahead of the router, so its checks see them
filler_placement $::env(FILL_CELLS)
check_placement
