# ---------------------------------------------------------------
# flat_timing.tcl  Setup and hold across both levels, flat
# ---------------------------------------------------------------

source scripts/measure.tcl

set mode   [setting MODE func]
set corner [setting CORNER slow]
set report [setting REPORT build/checks/flat_timing_${mode}_$corner.rpt]

# Netlists and views
# The slice is read as its own netlist, not as its timing view, so every register of both
# levels is timed. Each slice instance takes the slice's parasitics under its own path.
set cells  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set arrays [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $memory_views/${macro}_$arrays.lib
}
read_verilog [input_file SLICE_NETLIST]
read_verilog [input_file TOP_NETLIST]
link_design ela_top
# The trees are built, so port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc [setting SDC constraints/ela_top_$mode.sdc]
set_propagated_clock [all_clocks]

set slices [lsort [lmap cell [get_cells -filter "ref_name == ela_slice" *] {get_full_name $cell}]]
figure slices [llength $slices]
set top_spef   [corner_file [setting TOP_SPEF ""] $corner]
set slice_spef [corner_file [setting SLICE_SPEF ""] $corner]
if {$top_spef ne "" && $slice_spef ne ""} {
    read_spef $top_spef
    foreach slice $slices { read_spef -path $slice $slice_spef }
    note "parasitics from $top_spef and $slice_spef"
} else {
    miss "no extracted parasitics for both levels at $corner (TOP_SPEF, SLICE_SPEF); wires left out"
}

# Register groups
set top_registers {}
set slice_registers {}
foreach slice $slices { dict set slice_registers $slice {} }
foreach register [all_registers] {
    set name [get_full_name $register]
    set owner ""
    foreach slice $slices {
        if {[string first "$slice/" $name] == 0} { set owner $slice }
    }
    if {$owner eq ""} {
        lappend top_registers $register
    } else {
        dict lappend slice_registers $owner $register
    }
}
figure top_registers_${mode} [llength $top_registers]

# Worst slack, in ns, between two groups or over the design
proc worst {kind {from {}} {to {}}} {
    set options [list -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $from] > 0} { lappend options -from $from -to $to }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} { return "" }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

file mkdir [file dirname $report]
set pairs {}
foreach slice $slices {
    set registers [dict get $slice_registers $slice]
    set label [string map {\\ {} [ {} ] {} . _} $slice]
    lappend pairs ${label}_to_top $registers $top_registers
    lappend pairs top_to_$label $top_registers $registers
    foreach other $slices {
        if {$other eq $slice} continue
        lappend pairs ${label}_to_[string map {\\ {} [ {} ] {} . _} $other] $registers [dict get $slice_registers $other]
    }
}
foreach {name from to} $pairs {
    if {[llength $from] == 0 || [llength $to] == 0} continue
    foreach kind {max min} check {setup hold} {
        set slack [worst $kind $from $to]
        if {$slack eq ""} continue
        figure ${check}_${name}_${mode}_${corner}_ns [format %.3f $slack]
        if {$slack < 0} { miss [format "%s %s %s at %s: %.3f ns" $check $name $mode $corner $slack] }
    }
}

# Every path between the levels
set file [open $report w]
close $file
foreach {name from to} $pairs {
    if {[llength $from] == 0 || [llength $to] == 0} continue
    foreach kind {max min} {
        report_checks -path_delay $kind -from $from -to $to -group_path_count 100000 -endpoint_path_count 1 \
            -format end >> $report
    }
}
note "paths between the levels in $report"

# Whole design
foreach kind {max min} check {setup hold} {
    set slack [worst $kind]
    if {$slack eq ""} { miss "no $check paths in $mode"; continue }
    figure ${check}_all_${mode}_${corner}_ns [format %.3f $slack]
    if {$slack < 0} { miss [format "%s %s at %s: %.3f ns" $check $mode $corner $slack] }
}
finish flat_timing
