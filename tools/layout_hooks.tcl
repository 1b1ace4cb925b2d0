# ---------------------------------------------------------------
# layout_hooks.tcl  Router commands beyond OpenROAD's
# ---------------------------------------------------------------

# Layers of single nets
# The router takes a layer range for each net, which its global and detailed steps keep to
# outside the ways into pins.
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Route mending
# The router's own last pass opens rings of wire through a pin shape and mends any markers
# that the detailed route left.
proc mend_routes {} {
    set left [finish_route]
    utl::report "Route mending: $left markers left"
}
