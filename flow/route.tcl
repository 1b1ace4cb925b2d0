# ---------------------------------------------------------------
# route.tcl  Detailed route stage
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_views $macros $blocks
read_db $build/5_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_net_layers $net_layers
hold_signal_layers $signal_layers $clock_layers

# Level's own obstructions for the detailed router
if {[file exists flow/$level/lanes.tcl]} {
    source flow/$level/lanes.tcl
}

# Route
# The router repairs antennas at its end. A time limit stops a route that does not converge,
# with the violations that are left.
route_in_detail $first_nets -output_drc $build/reports/5_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# A route that ends with violations gets one more call, which goes on from its wires. The top
# had ended once with a single short between two edge pin wires (trial of run T29).
if {[detailed_route_num_drvs] > 0} {
    utl::report "Router violations after the first call: [detailed_route_num_drvs]"
    route_in_detail $first_nets -output_drc $build/reports/5_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
utl::report "Router violations: [detailed_route_num_drvs]"

save_stage 5_route
