# ---------------------------------------------------------------
# port_slacks.tcl  Setup and hold slack at every port of a level
# ---------------------------------------------------------------

source scripts/measure.tcl

set view   [setting VIEW flat]
set corner [setting CORNER slow]
set report [setting REPORT $build/port_slacks/${view}_$corner.rpt]
set sdc    [input_file SDC]
set netlist [input_file NETLIST]
file mkdir [file dirname $report]

set cells  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set arrays [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib

if {$view eq "model"} {
    # One cell from the level's timing model
    # The wrapper takes the routed netlist's port declarations, so that the model is timed on
    # the ports and buses of the layout.
    set model [input_file MODEL]
    read_liberty $model
    set wrapper [file dirname $report]/${level}_model.v
    set in [open $netlist]
    set declarations {}
    set names {}
    set inside 0
    while {[gets $in line] >= 0} {
        if {[regexp "^\\s*module\\s+$level\\M" $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*endmodule} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> kind range name]} {
            lappend declarations "$kind $range$name;"
            lappend names $name
        }
    }
    close $in
    set out [open $wrapper w]
    puts $out "// ${level}_model.v: scripts/port_slacks.tcl, the ports of $netlist"
    puts $out "module ${level}_model ([join $names {, }]);"
    foreach line $declarations { puts $out "  $line" }
    puts $out "  $level u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${level}_model
    note "model $model in $wrapper"
} elseif {$view eq "flat"} {
    # Every level below as its own netlist, as the flat timing reads them
    foreach macro $macros { read_liberty $memory_views/${macro}_$arrays.lib }
    if {$level eq "ela_top"} {
        read_liberty $memory_views/RM_IHPSG13_1P_512x64_c2_bm_bist_$arrays.lib
        read_verilog [input_file SLICE_NETLIST]
    }
    read_verilog $netlist
    link_design $level
} else {
    miss "VIEW is $view, not model or flat"
    finish port_slacks
}

read_sdc $sdc
note "constraints $sdc"

# Extracted parasitics at the corner, named by a setting; without them the run ends.
proc corner_spef {name block} {
    global corner
    set spef [corner_file [setting $name ""] $corner]
    if {$spef eq ""} {
        miss "no extracted parasitics of $block at $corner ($name)"
        finish port_slacks
    }
    return $spef
}

if {$view eq "flat"} {
    set spef [corner_spef SPEF $level]
    read_spef $spef
    note "parasitics $spef"
    if {$level eq "ela_top"} {
        set slice_spef [corner_spef SLICE_SPEF "the slice"]
        foreach slice [get_cells -filter "ref_name == ela_slice" *] { read_spef -path [get_full_name $slice] $slice_spef }
        note "slice parasitics $slice_spef"
    }
}

# Slack by port
# A port with no path of a kind is written as none.
proc slack_text {port property} {
    set value [get_property $port $property]
    if {$value eq "" || abs($value) > 1e6} { return none }
    format %.4f $value
}

set clock_ports {}
foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }
set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
set out [open $report w]
puts $out "# port_slacks.tcl: $level, $view view at $corner, $sdc"
puts $out "# PORT name direction setup_ns hold_ns"
set count 0
foreach name $ports {
    if {$name in $clock_ports} continue
    set port [get_ports $name]
    puts $out [format "PORT %s %s %s %s" $name [get_property $port direction] \
                   [slack_text $port slack_max] [slack_text $port slack_min]]
    incr count
}
puts $out "END $count ports"
close $out
figure ports_${view}_$corner $count
note "slacks in $report"
finish port_slacks
