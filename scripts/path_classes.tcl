# ---------------------------------------------------------------
# path_classes.tcl  Setup endpoints grouped by path class
# ---------------------------------------------------------------

source scripts/measure.tcl

set corner [setting CORNER slow]
set limit  [setting SLACK_BELOW 0.0]
set count  [setting PATH_COUNT 20000]
set report [setting REPORT $build/path_classes/${level}_$corner.rpt]
file mkdir [file dirname $report]

# Port delays count from the mean clock arrival once the trees are built.
set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
read_layout $corner
set block [ord::get_db_block]

# Unit of a pin
# The first two levels of the instance path, with bus indices kept (u_mem[2].u_macro), or
# "port" for a pin of the level.
proc unit_of {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} { return port }
    set names [split [string range $pin_name 0 [expr {$slash - 1}]] .]
    if {[llength $names] == 1} { return (level) }
    return [join [lrange $names 0 [expr {min(1, [llength $names] - 2)}]] .]
}

proc pin_point {pin} {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
        set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
        if {$term eq "NULL"} { return "" }
    }
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    if {$a eq "" || $b eq ""} { return 0 }
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc master_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return "" }
    [[$iterm getInst] getMaster] getName
}

# Clock gate ahead of a register
# Walks back from the register's clock pin through buffers and inverters to the first other
# driver, and tells whether that is a clock gate.
proc behind_gate {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return 0 }
    set inst [$iterm getInst]
    set clock ""
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK A_CLK}} {
            set clock $term
        }
    }
    for {set step 0} {$clock ne "" && $step < 20} {incr step} {
        set net [$clock getNet]
        if {$net eq "NULL"} { return 0 }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv)} $master]} { return 0 }
        set clock ""
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set clock $term }
        }
    }
    return 0
}

# Endpoints
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
              -unique_paths_to_endpoint -slack_max $limit -sort_by_slack]
figure endpoints [llength $ends]
if {[llength $ends] == $count} { miss "PATH_COUNT $count reached; endpoints left out" }

set rows {}
foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    set points [get_property $end points]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_pin [get_full_name $start]
    set end_pin   [get_full_name $finish]

    # Launch clock points stand before the start point
    set first 0
    foreach point $points {
        if {[get_full_name [$point pin]] eq $start_pin} break
        incr first
    }
    if {$first >= [llength $points]} { set first 0 }
    set launch [lrange $points 0 [expr {$first - 1}]]
    set data   [lrange $points $first end]
    set launch_ns [expr {[[lindex $data 0] arrival] * 1e9}]
    set capture_ns [expr {[$end target_clk_delay] * 1e9}]
    set launch_gate [behind_gate $start]
    set capture_gate [behind_gate $finish]

    # Cells and wire of the data path
    set cells 0
    set buffers 0
    set wire 0
    set previous ""
    foreach point $data {
        set pin [$point pin]
        set here [pin_point $pin]
        set master [master_of $pin]
        if {[get_property $pin direction] eq "output"} {
            incr cells
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { incr buffers }
        } elseif {$previous ne ""} {
            set wire [expr {$wire + [distance $previous $here]}]
        }
        set previous $here
    }
    set direct [distance [pin_point $start] [pin_point $finish]]
    set sram [expr {[string match RM_IHPSG13_* [master_of $start]] ? "from" :
                    [string match RM_IHPSG13_* [master_of $finish]] ? "to" : "-"}]
    set data_ns [expr {([[lindex $data end] arrival] - [[lindex $data 0] arrival]) * 1e9}]
    lappend rows [list $slack [unit_of $start_pin] [unit_of $end_pin] $cells $buffers \
                      [format %.1f [microns $wire]] [format %.1f [microns $direct]] \
                      [format %.3f $data_ns] [format %.3f $launch_ns] [format %.3f $capture_ns] \
                      $launch_gate $capture_gate $sram $start_pin $end_pin]
}

# Endpoint table
set out [open $report w]
puts $out "# path_classes.tcl $level $corner, setup endpoints with slack below $limit ns"
puts $out [join {slack start_unit end_unit cells buffers wire_um direct_um data_ns launch_clock_ns capture_clock_ns launch_gate capture_gate sram start end} \t]
foreach row $rows {
    puts $out [join [lreplace $row 0 0 [format %.3f [lindex $row 0]]] \t]
}
close $out

# Classes
set classes [dict create]
foreach row $rows {
    lassign $row slack from to cells buffers wire direct data launch capture lgate cgate sram
    set key "$from -> $to"
    if {![dict exists $classes $key]} {
        dict set classes $key [dict create count 0 worst 1e9 cells 0 wire 0.0 direct 0.0 lgate 0 cgate 0 sram $sram]
    }
    dict with classes $key {
        incr count
        set worst [expr {min($worst, $slack)}]
        set cells [expr {max($cells, [lindex $row 3])}]
        set wire [expr {max($wire, [lindex $row 5])}]
        set direct [expr {max($direct, [lindex $row 6])}]
        incr lgate $lgate
        incr cgate $cgate
    }
}
puts [format "%-44s %6s %8s %6s %8s %8s %6s %6s %5s" class paths worst cells wire direct lgate cgate sram]
foreach key [lsort -command {apply {{a b} {
    upvar classes classes
    expr {[dict get $classes $a worst] < [dict get $classes $b worst] ? -1 : 1}
}}} [dict keys $classes]] {
    dict with classes $key {
        puts [format "%-44s %6d %+8.3f %6d %8.1f %8.1f %6d %6d %5s" $key $count $worst $cells $wire $direct $lgate $cgate $sram]
    }
}

# Histogram of slack in 50 ps bins
set bins [dict create]
foreach row $rows {
    set bin [expr {int(floor([lindex $row 0] / 0.05))}]
    dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "HISTOGRAM %+.2f to %+.2f ns %6d" [expr {$bin * 0.05}] [expr {($bin + 1) * 0.05}] [dict get $bins $bin]]
}
note "endpoint table in $report"
finish path_classes
