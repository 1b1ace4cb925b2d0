# ---------------------------------------------------------------
# cts.tcl  Clock tree stage: trees, then setup and hold repair
# ---------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/$level/setup.tcl

read_corner_views $macros $blocks
read_db $build/3_place.odb
read_sdc $sdc_file
set_ela_wire_rc
set_max_transition 0.75 [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Trees
# A level with a script of its own builds its trees there. Until then the tool's tree stands
# in for every clock, so that the later stages can run.
if {[file exists flow/$level/clock.tcl]} {
    source flow/$level/clock.tcl
} else {
    clock_tree_synthesis {*}$tree_options
}
# Other clocks get the tool's tree here, on their nets behind the clock gates too, which the
# tree builder leaves alone when it is given nets.
foreach clock $plain_tree_clocks {
    if {[file exists flow/$level/clock.tcl]} {
        clock_tree_synthesis {*}$tree_options -clk_nets [lmap net [clock_network_nets $clock] { $net getName }]
    }
}

# Constraints again
# Port budgets count from the mean arrival at the registers, which is known once the trees
# stand.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement

# Spare groups
# Placed on free sites once the cells are legal, so that no cell moves for them.
if {[info exists spare_group_logic]} {
    place_spare_groups
}
check_placement -verbose
estimate_parasitics -placement

report_corner_slacks
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
report_design_area

save_stage 4_cts
