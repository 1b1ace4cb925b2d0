# ---------------------------------------------------------------
# grt.tcl  Global route stage: antennas, routes, repair, fill
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_views $macros $blocks
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_ela_wire_rc
set_max_transition 0.75 [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Diodes at block pins
if {[llength $diode_blocks]} {
    protect_block_pins sg13g2_antennanp $diode_blocks
    global_connect
    detailed_placement
}

# Global route
apply_net_layers $net_layers
hold_signal_layers $signal_layers $clock_layers
foreach {layer share} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
# With ALLOW_OVERFLOW=1 a trial goes on past overflow, so that the later stages can be run.
set overflow_option [expr {[setting ALLOW_OVERFLOW 0] ? "-allow_congestion" : ""}]
route_globally -congestion_report_file $build/reports/5_grt_congestion.rpt -verbose {*}$overflow_option

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build/reports/5_grt_antenna.rpt

# Repair on routed estimates
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
route_globally -end_incremental
estimate_parasitics -global_routing

# Fill
# Fill goes in before detailed routing, where it routes clean. Decap cells are left out, since
# they break the Metal1 spacing rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

report_corner_slacks
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
report_design_area

save_stage 5_grt
