# ---------------------------------------------------------------
# new_paths.tcl  Worst paths through the spares of a change
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_views $macros $blocks
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}

# Outputs of the spare gates used
# Every new path passes a new gate. A spare flip-flop's own output reaches its scan link, which
# is no new path, so the flip-flops are left out.
set block [ord::get_db_block]
set pins {}
set channel [open $build/spare_cells.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 3 || [lindex $line 1] eq "flop"} continue
    set inst [$block findInst [lindex $line 2]]
    if {$inst eq "NULL"} { utl::error FLOW 140 "New paths: no instance [lindex $line 2]" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
close $channel
if {![llength $pins]} { utl::error FLOW 141 "New paths: $build/spare_cells.txt names no spare" }
utl::report "New paths: through [llength $pins] spare gate outputs"

# Worst slack by corner
set report [open $build/reports/new_paths.rpt w]
puts $report [format "%-8s %-6s %10s  %-36s %s" Corner Check "Slack (ns)" Startpoint Endpoint]
foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -through [get_pins $pins] -path_delay $side -scenes $corner \
            -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} { utl::error FLOW 142 "New paths: no $check path through the spares at $corner" }
        set path [lindex $paths 0]
        set slack [format %+.3f [expr {[$path slack] * 1e9}]]
        set start [get_full_name [$path startpoint]]
        set end [get_full_name [$path endpoint]]
        puts $report [format "%-8s %-6s %10s  %-36s %s" $corner $check $slack $start $end]
        utl::report "New paths: $corner $check $slack ns, $start to $end"
    }
}
close $report

report_checks -through [get_pins $pins] -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -through [get_pins $pins] -path_delay min -scenes fast -format full_clock_expanded
