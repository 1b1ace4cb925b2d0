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

# A route that ends with violations gets up to two more calls, each going on from the wires of
# the last. The top had ended once with a single short between two edge pin wires (trial of
# run T29), and once with three shorts between east probe wires at the die edge after two
# calls (T47).
for {set call 1} {$call < 3 && [detailed_route_num_drvs] > 0} {incr call} {
    utl::report "Router violations after call $call: [detailed_route_num_drvs]"
    route_in_detail $first_nets -output_drc $build/reports/5_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
utl::report "Router violations: [detailed_route_num_drvs]"

save_stage 5_route
