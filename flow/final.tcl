# ---------------------------------------------------------------
# final.tcl  Final stage: checks, extraction, timing and views
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_views $macros $blocks
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Checks
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build/reports/6_final_antenna.rpt]
set opens [check_wiring]
drt::check_drc -output_file $build/reports/6_final_drc.rpt
utl::report "Antenna violations: $antennas"
utl::report "Wiring faults: $opens"

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/final.def
write_verilog $build/final.v

# Timing on extracted wires
# A trial run past overflow (ALLOW_OVERFLOW=1) keeps its shorts, which extraction refuses
# unless told to go on.
set fault_option [expr {[setting ALLOW_OVERFLOW 0] ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$fault_option
write_spef $build/final.spef

# Corner parasitics
# Extraction gives nominal values. Each timing corner gets its capacitance scaled as sign-off
# scales it (rc_scale), in a SPEF of its own.
set applied 1.0
foreach corner {slow fast} {
    set factor [expr {[dict get $rc_scale $corner] / $applied}]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set applied [dict get $rc_scale $corner]
    write_spef $build/final_$corner.spef
    read_spef -corner $corner $build/final_$corner.spef
}
report_corner_slacks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
