# ---------------------------------------------------------------
# eco1.tcl  ECO 1: STATUS.triggered on the routed top
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_views $macros $blocks
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_net_layers $net_layers
hold_signal_layers $signal_layers $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
global_route -start_incremental

# Cells and nets of the start
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Queries
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLOW 101 "ECO: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLOW 102 "ECO: [$inst getName]/$pin has no net" }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# The net at the root of a tree of plain buffers
proc buffer_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} { return $net }
        set net [pin_net $driver A]
    }
}

# Every net of a tree of plain buffers, root first
proc buffer_tree {root} {
    set nets [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                    lappend pending $out
                }
            }
        }
    }
    return $nets
}

# Tap of a signal near a point
# The signal may be taken from any net of its buffer tree. The net must keep within the
# fanout limit with one load more, and its driver nearest the point wins.
set max_fanout 8
# A net that also feeds a macro or a slice pin comes last, so that the wires of the paths
# between the top and the slices stay as they are where another net will do.
proc tap {net point} {
    global max_fanout
    set best ""
    set best_distance ""
    foreach candidate [buffer_tree [buffer_root $net]] {
        set loads [net_loads $candidate]
        if {[llength $loads] >= $max_fanout} continue
        set driver [net_driver $candidate]
        if {$driver eq "NULL"} continue
        set d [distance [center $driver] $point]
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] isBlock]} { set d [expr {$d + 1000000000}] }
        }
        if {$best eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    if {$best eq ""} { utl::error FLOW 103 "ECO: no net of [$net getName]'s tree has room for a load" }
    return $best
}

# Fill cells as rows of sites
# Each row maps its fill cells by left edge, so that a run of abutting fill cells of a given
# width can be found and taken whole. No fill cell is cut and none is added.
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    dict set fill_rows [$box yMin] [$box xMin] [list $inst [$box xMax]]
}

proc take_fill_run {width point} {
    global fill_rows
    lassign $point px py
    set best ""
    set best_distance ""
    dict for {y row} $fill_rows {
        if {$best ne "" && abs($y - $py) > $best_distance} continue
        foreach x [lsort -integer [dict keys $row]] {
            set run {}
            set end $x
            set right $x
            while {[dict exists $row $end] && $end - $x < $width} {
                lassign [dict get $row $end] inst right
                lappend run $inst
                set end $right
            }
            if {$end - $x != $width} continue
            set d [distance [list [expr {$x + $width / 2}] $y] $point]
            if {$best eq "" || $d < $best_distance} {
                set best [list $x $y $run]
                set best_distance $d
            }
        }
    }
    if {$best eq ""} { utl::error FLOW 104 "ECO: no run of fill cells [microns $width] um wide" }
    lassign $best x y run
    set orient [[lindex $run 0] getOrient]
    set names {}
    foreach inst $run {
        lappend names [$inst getName]
        dict unset fill_rows $y [[$inst getBBox] xMin]
        odb::dbInst_destroy $inst
    }
    return [list $x $y $orient $names]
}

# New cell in place of fill cells
# Every pin named in connections is joined to its net, and the cell takes the sites of the
# fill cells nearest the mean of the instances in anchors.
set added {}
set replaced {}
proc add_cell {name master anchors connections} {
    global db block added replaced
    set cell [$db findMaster $master]
    set point [mean_point $anchors]
    lassign [take_fill_run [$cell getWidth] $point] x y orient names
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net} $connections {
        join_net [$inst findITerm $pin] $net
    }
    lappend added $inst
    lappend replaced {*}$names
    utl::report "ECO: $name ($master) at [microns $x] [microns $y] $orient, in place of [join $names { }]"
    return $inst
}

# Pin joined to a net
# The flow marks the reset and scan enable trees, among others, dont_touch, so that repair
# leaves them alone. The mark is lifted for the one connection and set again.
proc join_net {iterm net} {
    set inst [$iterm getInst]
    set held_net  [$net isDoNotTouch]
    set held_inst [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $net setDoNotTouch $held_net
    $inst setDoNotTouch $held_inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Fan-in registers
set start_register   [find_inst {u_regs.start$_DFF_PP0_}]
set trigger_register [find_inst {u_segment_ctrl.cap_trig$_DFF_PP0_}]
set request_register [find_inst {u_command.reg_request$_DFF_PP0_}]
set read_register    [find_inst {u_regs.rdata[7]$_DFFE_PP0P_}]
foreach bit {16 17 18 19 20 21 22 23 28 29 30 31} {
    set command_register($bit) [find_inst "u_command.command\[$bit\]\$_DFFE_PP0P_"]
}

# Clock leaf
# The leaf joins the tree of the register block's own registers, drives only rising-edge
# scan registers, has room for one more, and is the nearest such leaf to the registers that
# the new one talks to.
set clock_root [buffer_root [pin_net $start_register CLK]]
if {[lsearch [lmap bterm [$clock_root getBTerms] { $bterm getName }] clk] < 0} {
    utl::error FLOW 109 "ECO: the register block's clock tree starts at [$clock_root getName], not at the clk port"
}
set talkers    [list $start_register $trigger_register $read_register]
set near       [mean_point $talkers]
set leaf ""
foreach net [buffer_tree $clock_root] {
    set loads [net_loads $net]
    if {[llength $loads] == 0 || [llength $loads] >= $max_fanout} continue
    set plain 1
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
            set plain 0
        }
    }
    if {!$plain} continue
    set d [distance [mean_point [lmap iterm $loads { $iterm getInst }]] $near]
    if {$leaf eq "" || $d < $leaf_distance} {
        set leaf $net
        set leaf_distance $d
    }
}
if {$leaf eq ""} { utl::error FLOW 105 "ECO: no leaf of [$clock_root getName] has room for a register" }
set neighbours [lmap iterm [net_loads $leaf] { $iterm getInst }]
utl::report "ECO: clock leaf [$leaf getName], [llength $neighbours] registers, [microns $leaf_distance] um from the registers it serves"

# Register
set triggered_net [new_net {u_regs.triggered}]
set next_net      [new_net eco1_triggered_next]
set register [add_cell {u_regs.triggered$_DFFE_PP0P_} sg13g2_sdfrbpq_1 $neighbours \
    [dict create CLK $leaf Q $triggered_net D $next_net]]
set here [center $register]
# Reset and scan enable
# Both are taken from the trees that serve u_regs.start, whose reset is the capture reset.
set reset_root [buffer_root [pin_net $start_register RESET_B]]
utl::report "ECO: reset tree from [$reset_root getName], driven by [[net_driver $reset_root] getName]"
join_net [$register findITerm RESET_B] [tap [pin_net $start_register RESET_B] $here]
join_net [$register findITerm SCE] [tap [pin_net $start_register SCE] $here]

# Scan chain
# The register goes ahead of its nearest neighbour on the leaf: it takes that register's scan
# input, and its output becomes that register's scan input.
set follower ""
foreach inst $neighbours {
    set d [distance [center $inst] $here]
    if {$follower eq "" || $d < $follower_distance} {
        set follower $inst
        set follower_distance $d
    }
}
set link [pin_net $follower SCD]
join_net [$follower findITerm SCD] $triggered_net
join_net [$register findITerm SCD] $link
utl::report "ECO: scan chain through [$register getName] ahead of [$follower getName]"

# Next state: clear on start, set on cap_trig
set held_net [new_net eco1_not_held]
add_cell eco1_held sg13g2_nor2_1 [list $register $trigger_register] \
    [dict create A $triggered_net B [tap [pin_net $trigger_register Q] $here] Y $held_net]
add_cell eco1_next sg13g2_nor2_1 [list $register $start_register] \
    [dict create A $held_net B [tap [pin_net $start_register Q] $here] Y $next_net]

# Read of STATUS
# The old input of rdata[7] is 0 for every STATUS read, so an OR with the read term leaves all
# other reads and writes as they were.
set command_point [center $command_register(16)]
proc command_bit {bit} {
    global command_register command_point
    return [tap [pin_net $command_register($bit) Q] $command_point]
}
set upper_zero [new_net eco1_address_upper_zero]
add_cell eco1_address_upper sg13g2_nor4_1 [list $command_register(20) $command_register(21) $command_register(22) $command_register(23)] \
    [dict create A [command_bit 20] B [command_bit 21] C [command_bit 22] D [command_bit 23] Y $upper_zero]
set middle_zero [new_net eco1_address_middle_zero]
add_cell eco1_address_middle sg13g2_nor2_1 [list $command_register(18) $command_register(19)] \
    [dict create A [command_bit 18] B [command_bit 19] Y $middle_zero]
set is_status [new_net eco1_status_address]
add_cell eco1_address_status sg13g2_and4_1 [list $command_register(16) $command_register(17) $command_register(18) $command_register(20)] \
    [dict create A $upper_zero B $middle_zero C [command_bit 17] D [command_bit 16] X $is_status]
set opcode_upper [new_net eco1_opcode_upper_zero]
add_cell eco1_opcode_upper sg13g2_nor3_1 [list $command_register(29) $command_register(30) $command_register(31)] \
    [dict create A [command_bit 29] B [command_bit 30] C [command_bit 31] Y $opcode_upper]
set not_write [new_net eco1_not_write]
add_cell eco1_read_decode sg13g2_nand2_1 [list $command_register(28) $command_register(29)] \
    [dict create A $opcode_upper B [command_bit 28] Y $not_write]
set status_read [new_net eco1_status_read]
add_cell eco1_read_term sg13g2_and4_1 [list $request_register $read_register $command_register(16)] \
    [dict create A $is_status B $not_write C [tap [pin_net $request_register Q] [center $read_register]] D $triggered_net X $status_read]
set old_input [pin_net $read_register D]
set read_input [new_net eco1_rdata7_next]
join_net [$read_register findITerm D] $read_input
add_cell eco1_rdata7 sg13g2_or2_1 [list $read_register] [dict create A $old_input B $status_read X $read_input]

global_connect
check_placement -verbose
hold_signal_layers $signal_layers $clock_layers

# Chain record
# The chain that now holds the register is found by walking back from it along scan inputs,
# through registers and buffers, to its scan port.
proc chain_port {inst} {
    set net [pin_net $inst SCD]
    for {set step 0} {$step < 100000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[string match {scan_in*} [$bterm getName]]} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { utl::error FLOW 106 "ECO: chain of [$inst getName] ends at [$net getName]" }
        if {[$driver findITerm SCD] ne "NULL"} {
            set net [pin_net $driver SCD]
        } else {
            set net [pin_net $driver A]
        }
    }
    utl::error FLOW 107 "ECO: chain of [$inst getName] has no end"
}
set chain [chain_port $register]
utl::report "ECO: the register joins the chain of $chain"
set record [open $build/chains.txt w]
set place_log [open $::env(ECO_START_CHAINS)]
while {[gets $place_log line] >= 0} {
    if {![regexp {^Chain (\S+)\s+(\S+)\s+(\d+) flops,\s+(\d+) on the falling edge} $line -> port clock count falling]} continue
    if {$port eq $chain} { incr count }
    puts $record [format "Chain %-12s %-8s %6d flops, %4d on the falling edge" $port $clock $count $falling]
}
close $place_log
close $record

# Nets routed again
# Every net on a new cell loses its wires. That takes in each existing net whose pins changed:
# the scan link, the old input of rdata[7], and the nets tapped.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::report "ECO: [llength $added] cells added, [llength $replaced] fill cells replaced, [dict size $touched] nets to route"

set record [open $build/eco1_changes.txt w]
foreach inst $added { puts $record "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $replaced { puts $record "replaced $name" }
foreach name [lsort [dict keys $touched]] { puts $record "net $name" }
close $record

# Routes
route_globally -end_incremental
route_in_detail $first_nets -output_drc $build/reports/5_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
utl::report "Router violations: [detailed_route_num_drvs]"
mend_routes

# Start cells kept
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} continue
    if {[dict get $start_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        utl::warn FLOW 108 "ECO: start cell $name changed"
        incr moved
    }
}
utl::report "ECO: $moved start cells changed"

save_stage 5_eco
