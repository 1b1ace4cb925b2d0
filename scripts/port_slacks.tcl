# ---------------------------------------------------------------
# port_slacks.tcl  Setup and hold slack at every top port
# ---------------------------------------------------------------

source scripts/measure.tcl

set view   [setting VIEW flat]
set corner [setting CORNER slow]
set report [setting REPORT build/ela_top/model_check/${view}_$corner.rpt]
set sdc    [input_file SDC]
set top_netlist [input_file TOP_NETLIST]
file mkdir [file dirname $report]

set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib

if {$view eq "model"} {
    # One ela_top from its timing model
    # The wrapper takes the routed top's port declarations, so that the model is timed on
    # exactly the ports and buses of the layout.
    set model [input_file MODEL]
    read_liberty $model
    set wrapper [file dirname $report]/ela_top_model.v
    set in [open $top_netlist]
    set declarations {}
    set names {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*endmodule} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> kind range name]} {
            lappend declarations "$kind $range$name;"
            lappend names $name
        }
    }
    close $in
    set out [open $wrapper w]
    puts $out "// ela_top_model.v: scripts/port_slacks.tcl, the ports of $top_netlist"
    puts $out "module ela_top_model ([join $names {, }]);"
    foreach line $declarations { puts $out "  $line" }
    puts $out "  ela_top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ela_top_model
    note "model $model in $wrapper"
} elseif {$view eq "flat"} {
    # Both levels flat, as the flat timing reads them
    set arrays [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        read_liberty $memory_views/${macro}_$arrays.lib
    }
    read_verilog [input_file SLICE_NETLIST]
    read_verilog $top_netlist
    link_design ela_top
} else {
    miss "VIEW is $view, not model or flat"
    finish port_slacks
}

read_sdc $sdc
note "constraints $sdc"

if {$view eq "flat"} {
    set top_spef   [corner_file [setting TOP_SPEF ""] $corner]
    set slice_spef [corner_file [setting SLICE_SPEF ""] $corner]
    if {$top_spef eq "" || $slice_spef eq ""} {
        miss "no extracted parasitics for both levels at $corner (TOP_SPEF, SLICE_SPEF)"
        finish port_slacks
    }
    read_spef $top_spef
    foreach slice [get_cells -filter "ref_name == ela_slice" *] { read_spef -path [get_full_name $slice] $slice_spef }
    note "parasitics $top_spef and $slice_spef"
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
puts $out "# port_slacks.tcl: $view view at $corner, $sdc"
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
