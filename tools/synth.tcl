# ---------------------------------------------------------------
# synth.tcl  Synthesis of one level to a gate netlist
# ---------------------------------------------------------------

set top     $env(SYNTH_TOP)
set reports $env(SYNTH_REPORTS)
set_thread_count $env(SYNTH_THREADS)

# Libraries
# The standard cells come first, since the first Liberty file sets the units.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)
unset_dont_use sg13g2_slgcp_1

# Register rules
# Registers keep their names and polarity, and equal or constant ones are not merged, so that
# the sign-off register checks and the scan stitching see the registers of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set files {}
set list [open $env(SYNTH_FILE_LIST)]
while {[gets $list line] >= 0} {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set options [list -top $top]
foreach module $env(SYNTH_BLACKBOX) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$files

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
# The inner stages go to SYNTH_STAGES where it is set. They guide the equivalence check and leave
# the netlist as it is.
set build_options [list -effort $env(SYNTH_EFFORT)]
if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
    file delete -force $env(SYNTH_STAGES)
    lappend build_options -stages $env(SYNTH_STAGES)
}
synthesize {*}$build_options

# Results
report_results               > $reports/synth_results.rpt
report_cell_usage            > $reports/synth_cells.rpt
report_estimate              > $reports/synth_estimate.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
write_register_record $reports/synth_registers.tsv
write_netlist $env(SYNTH_NETLIST)
