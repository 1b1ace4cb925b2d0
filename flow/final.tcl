# ---------------------------------------------------------------
# final.tcl  Final stage: checks, extraction, timing and views
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_views $macros $blocks
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Checks
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build/reports/6_final_antenna.rpt]
# A loop is a ring that the router closes, often through a cell's own pin shape. It is no open
# or short, so it is counted apart from the other wiring faults.
set faults [wiring_faults $build/reports/6_final_wiring.rpt]
set loops [llength [lsearch -all -index 0 $faults Loop]]
drt::check_drc -output_file $build/reports/6_final_drc.rpt
utl::report "Antenna violations: $antennas"
utl::report "Wiring faults: [expr {[llength $faults] - $loops}]"
utl::report "Wiring loops: $loops"

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/final.def
write_verilog $build/final.v

# Timing on extracted wires
extract_corner_parasitics $build/final
report_corner_slacks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
