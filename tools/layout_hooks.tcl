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

# Wiring faults
# Each fault of the router's wiring check as {kind net layer x y}, with x and y in microns. The
# report also goes to the file, and one without its closing count, or with another number of
# faults, stops the run.
proc wiring_faults {file} {
    tee -quiet -file $file {check_wiring -verbose}
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {check_wiring: (\d+) faults} $text -> count]} {
        utl::error FLOW 3 "no fault count in $file"
    }
    set faults {}
    foreach line [split $text "\n"] {
        if {[regexp {^([A-Z][A-Za-z]+) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> kind net layer x y]} {
            lappend faults [list $kind $net $layer $x $y]
        }
    }
    if {[llength $faults] != $count} {
        utl::error FLOW 4 "$file lists [llength $faults] wiring faults against a count of $count"
    }
    return $faults
}

# Route order
# The named nets are routed before the others and give way last. Without timing they keep to
# the layers of their global routes.
proc route_nets_first {nets args} {
    if {[llength $nets]} {
        detailed_route -first_nets $nets {*}$args
    } else {
        detailed_route {*}$args
    }
}

# Global route on the tracks
# As a last resort for a die that it finds too full, the router's global step routes the upper
# layers off their tracks. A level that sets global_route_on_tracks forbids that.
proc route_globally {args} {
    if {[info exists ::global_route_on_tracks] && $::global_route_on_tracks} {
        lappend args -keep_to_tracks
    }
    global_route {*}$args
}
