# Metal2 carries most pin access and Metal3 the short hops, so both keep spare room for the router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# double spacing from each clearing pad to its clear pins
source [file join [file dirname [info script]] async_clears.tcl]
assign_clear_ndr
