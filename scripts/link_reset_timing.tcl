# ---------------------------------------------------------------
# link_reset_timing.tcl  Clear paths of the link resets, timed
# ---------------------------------------------------------------

source scripts/measure.tcl

set corner [setting CORNER slow]
set kind   [dict get {slow max fast min} $corner]
read_layout $corner

# Clear arcs
# Each link is cleared from its synchronizer's second stage just after an edge of its own clock,
# so the clear-to-output arcs of the link's registers carry paths into the logic beside the
# link, which must settle by the next edge. Timing leaves these arcs out unless told.
set sta_preset_clear_arcs_enabled 1

# Masked endpoints
# A register that loads only with a qualifier which the same link clears keeps its value when
# the link clears: the path into the qualifier must meet timing, and with the qualifier held at
# its cleared value no path from the link may fail. Each entry gives the endpoint as a regular
# expression and its qualifier pin, in which \1 stands for the expression's first group: a
# register's output where the qualifier selects its data, a clock gate's input where it gates
# its clock. MASKED=none drops the list.
set masked {
    {^u_regs\.(rdata|status|config_address|config_data)\[}  {u_command.reg_request*/Q}
    {^u_debug_port\.u_outbound\.g_entry\[(\d+)\]\.entry}  {u_debug_port.u_outbound.g_entry[\1].u_gate.u_cell/GATE}
}
if {[setting MASKED ""] eq "none"} { set masked {} }

proc ns {value} { return [format %.3f [sta::time_sta_ui $value]] }

proc endpoint_paths {from args} {
    global kind
    return [find_timing_paths -from $from {*}$args -path_delay $kind -group_path_count 5000 \
                -endpoint_path_count 1 -sort_by_slack]
}

proc qualifier_of {endpoint} {
    global masked
    foreach {pattern qualifier} $masked {
        if {[regexp -- $pattern $endpoint all group]} {
            return [string map {{[} {\[} {]} {\]}} [string map [list \\1 $group] $qualifier]]
        }
    }
    return ""
}

# Each link, and each domain's reset at an edge of its clock
foreach link {u_reset_link.u_sync u_reset_dbg_link.u_sync u_capture_edge u_debug_edge} {
    set start [get_pins -quiet "$link.stage2*/CLK"]
    if {[llength $start] != 1} {
        miss "$link: [llength $start] clock pins of its second stage, not one"
        continue
    }
    set paths [endpoint_paths $start]
    if {[llength $paths] == 0} {
        miss "$link: no timed path from [get_full_name $start]"
        continue
    }
    set worst [ns [[lindex $paths 0] slack]]

    # The paths are read out first, since a case change below rebuilds them.
    set failing {}
    foreach path $paths {
        set slack [ns [$path slack]]
        if {$slack >= 0} break
        lappend failing [get_full_name [$path pin]] $slack
    }
    set count [llength $paths]
    set held 0
    foreach {endpoint slack} $failing {
        set qualifier [qualifier_of $endpoint]
        if {$qualifier eq ""} {
            miss "$link $corner: $endpoint slack $slack ns"
            continue
        }

        # Into or through the qualifier, then with the qualifier held at its cleared value
        set gate [get_pins -quiet $qualifier]
        set pin [get_pins [string map {{[} {\[} {]} {\]}} $endpoint]]
        set through_slack none
        set held_slack none
        if {[llength $gate] == 1} {
            if {[get_property $gate direction] eq "input"} {
                set through [endpoint_paths $start -to $gate]
            } else {
                set through [endpoint_paths $start -through $gate -to $pin]
            }
            if {[llength $through]} { set through_slack [ns [[lindex $through 0] slack]] }
            set_case_analysis 0 $gate
            set cased [endpoint_paths $start -to $pin]
            if {[llength $cased]} { set held_slack [ns [[lindex $cased 0] slack]] }
            unset_case_analysis $gate
        }
        if {$through_slack eq "none" || $through_slack < 0 || ($held_slack ne "none" && $held_slack < 0)} {
            miss "$link $corner: $endpoint slack $slack ns, masked by $qualifier: through it $through_slack ns, held $held_slack ns"
            continue
        }
        incr held
        note "$link $corner: $endpoint slack $slack ns, held by $qualifier (through it $through_slack ns, held $held_slack ns)"
    }
    figure ${link}_${corner}_${kind}_slack_ns $worst
    figure ${link}_${corner}_endpoints $count
    figure ${link}_${corner}_masked $held
}

# Open gates of the FIFO pointers
# A pointer steps only while its own domain's reset is released, and the reset's fall must reach
# the pointer within the cycle after the first edge that can take a value that the reset spoils.
# The ports' maximum delay bounds these paths, which run through the clear arcs of the reset
# synchronizers and are timed only here.
if {$corner eq "slow"} {
    set gates {
        rst_n     {u_debug_port.u_outbound.write_gray u_debug_port.u_inbound.read_gray}
        dbg_rst_n {u_debug_port.u_inbound.write_gray u_debug_port.u_outbound.read_gray}
    }
    foreach {port pointers} $gates {
        set ends {}
        foreach pointer $pointers {
            set found [get_pins -quiet "$pointer*/D"]
            if {[llength $found] == 0} {
                miss "$port: no D pin of $pointer"
            }
            set ends [concat $ends $found]
        }
        if {[llength $ends] == 0} continue
        set paths [endpoint_paths [get_ports $port] -to $ends]
        if {[llength $paths] != [llength $ends]} {
            miss "$port: [llength $paths] timed paths to [llength $ends] pointer bits"
        }
        if {[llength $paths] == 0} continue
        set worst [ns [[lindex $paths 0] slack]]
        if {$worst < 0} {
            miss "$port: the fall reaches [get_full_name [[lindex $paths 0] pin]] with slack $worst ns"
        }
        figure ${port}_gate_slack_ns $worst
        figure ${port}_gate_endpoints [llength $paths]
    }
}

finish link_reset_timing
