# fill cells go in ahead of the router, so its checks see them
filler_placement $::env(FILL_CELLS)
check_placement
