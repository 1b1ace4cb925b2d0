# ---------------------------------------------------------------
# clock.tcl  Scripted H-tree of the capture clock
# ---------------------------------------------------------------

set block       [ord::get_db_block]
set htree_clock clk
set trunk_cell  sg13g2_buf_16
set delay_cell  sg13g2_buf_8
set trunk_master [[ord::get_db] findMaster $trunk_cell]

# Objects
set clock_port  [get_full_name [lindex [get_property [get_clocks $htree_clock] sources] 0]]
set port_term   [$block findBTerm $clock_port]
set root_net    [$port_term getNet]
set slice_master [[ord::get_db] findMaster ela_slice]
set slices {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master} { lappend slices $inst }
}
set slices [sort_by_name $slices]
if {[llength $slices] != 4} {
    utl::error FLW 40 "H-tree: expected four slices, found [llength $slices]"
}
set taps {}
foreach slice $slices {
    set found {}
    foreach iterm [$slice getITerms] {
        if {[$iterm getNet] eq $root_net} { lappend found $iterm }
    }
    if {[llength $found] != 1} {
        utl::error FLW 41 "H-tree: [$slice getName] has [llength $found] pins on $clock_port"
    }
    lappend taps [lindex $found 0]
}

proc box_center {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getDieArea]
lassign [box_center $die] center_x center_y
lassign [box_center [$port_term getBBox]] port_x port_y

# Slice latency
# Top registers are balanced to the middle of the slices' registers, which the slice's timing
# view places between a min and a max_clock_tree_path behind its clock pin, tabled by the edge
# at the pin. Balanced to the max path, the slices' earliest registers launched 0.04 ns of hold
# misses into the top at the fast corner.
proc slice_latency {lib_name pin_name kind slew} {
    set file [open $lib_name]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { set start [string first "pin($pin_name)" $text] }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set pin_text [string range $text $start $end]
    foreach group [lrange [split [string map {"timing()" \x01} $pin_text] \x01] 1 end] {
        if {![string match "*${kind}_clock_tree_path*" $group] || ![string match "*positive_unate*" $group]} continue
        if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $group -> template values]} continue
        set values [split [string map {" " ""} $values] ,]
        if {[llength $values] == 1} { return [lindex $values 0] }
        regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
        set index [split [string map {" " ""} $index] ,]
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
        lassign [lrange $index [expr {$i - 1}] $i] x0 x1
        lassign [lrange $values [expr {$i - 1}] $i] y0 y1
        return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    utl::error FLW 42 "H-tree: no ${kind}_clock_tree_path on $pin_name in $lib_name"
}
set slice_lib [string map {CORNER slow} [lindex $blocks 1]]
set clock_pin [[[lindex $taps 0] getMTerm] getName]

# Buffer pitch
# At the slow corner a buf_16 keeps a 0.15 ns edge into 0.33 pF. Double-width Metal5 and
# TopMetal1 take 0.09 to 0.12 fF/um by the LEF and about twice that with neighbours, so one
# buffer can drive some 1.6 mm of trunk. The pitch keeps a quarter of that in reserve.
set buffer_pitch 1200.0

# Tap drivers
# Each tap gets its last buffer in the band just off the slice edge. Where a log memory or its
# fence covers the tap, the driver moves toward the spine until it clears them, and all four
# move by the largest such step, so the four branches stay mirror images.
set edge_gap 8.0
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getMaster] eq $slice_master} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[microns [$box xMin]] - $log_halo}] [expr {[microns [$box yMin]] - $log_halo}] \
                          [expr {[microns [$box xMax]] + $log_halo}] [expr {[microns [$box yMax]] + $log_halo}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set cell_width [microns [$trunk_master getWidth]]
set tap_shift 0.0
set tap_points {}
foreach tap $taps {
    lassign [box_center [$tap getBBox]] x y
    set inward [expr {$y > $center_y ? -1 : 1}]
    set toward [expr {$x > $center_x ? -1 : 1}]
    set driver_y [expr {$y + $inward * $edge_gap}]
    set shift 0.0
    foreach box $blocked {
        lassign $box left bottom right top
        if {$driver_y < $bottom || $driver_y > $top} continue
        if {$toward > 0 && $x + $cell_width >= $left && $x <= $right} {
            set shift [expr {max($shift, $right - $x + $cell_width)}]
        }
        if {$toward < 0 && $x - $cell_width <= $right && $x >= $left} {
            set shift [expr {max($shift, $x - $left + $cell_width)}]
        }
    }
    set tap_shift [expr {max($tap_shift, $shift)}]
    lappend tap_points [list $x $driver_y $toward]
}

# Lengths
set east_length  [expr {abs($center_x - $port_x)}]
set spine_length [expr {abs($center_y - $port_y)}]
set junction_x   [expr {abs([lindex $tap_points 0 0] - $center_x) - $tap_shift}]
set leg_length   [expr {abs([lindex $tap_points 0 1] - $center_y)}]
set spine_count  [expr {int(ceil($spine_length / $buffer_pitch)) - 1}]
set bar_count    [expr {int(ceil(($junction_x + $leg_length) / $buffer_pitch)) - 1}]
utl::report [format "H-tree: trunk %.0f um east and %.0f um north, bar %.0f um and leg %.0f um, %d spine and %d bar repeaters" \
    $east_length $spine_length $junction_x $leg_length $spine_count $bar_count]

# Placement helpers
proc place_clock_buffer {name x y} {
    global block trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs([microns [$box yMin]] - $y)}]
        if {[microns [$box xMin]] > $x || [microns [$box xMax]] < $x} continue
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
    }
    set row [lindex $best 1]
    set site [[$row getSite] getWidth]
    set left [expr {[dbu $x] - [$trunk_master getWidth] / 2}]
    set left [expr {[[$row getBBox] xMin] + (($left - [[$row getBBox] xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net never takes its driver's name: a netlist with a cell and a net of one name does not
# read back.
proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc drive_net {inst net} {
    [$inst findITerm X] connect $net
}

proc load_net {inst net} {
    [$inst findITerm A] connect $net
}

# Clock nets behind the top's own gates and inverters
# Found before the port net is split, while the timer still traces the clock through them.
proc clock_outputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set pin [sta::find_pin [$output getName]]
            if {[llength [get_property $pin clocks]] == 0} continue
            lappend found [$output getNet]
            lappend found {*}[clock_outputs [$output getNet]]
        }
    }
    return [lsort -unique $found]
}
set gated_nets [clock_outputs $root_net]

# Sinks off the port net
set top_sinks {}
foreach iterm [$root_net getITerms] {
    if {[lsearch -exact $taps $iterm] >= 0} continue
    lappend top_sinks $iterm
}
foreach iterm [concat $top_sinks $taps] { $iterm disconnect }

# Trunk
# The port drives the run east over the southwest slice, which has no rows, to the foot of the
# spine. From there the spine runs north to the center with its repeaters. The foot stands just
# inside the spine, where the run leaves the slice. At the spine's middle, the run's last 90 um
# crossed the crowded foot of the spine and the router took it down to Metal1 (run T29).
set run_end $center_x
foreach slice $slices {
    set box [$slice getBBox]
    if {[$box xMin] <= [[$port_term getBBox] xMin] && [$box yMin] <= [dbu $port_y] && [$box yMax] >= [dbu $port_y]} {
        set run_end [expr {[microns [$box xMax]] + $cell_width / 2 + 2.0}]
    }
}
set foot [place_clock_buffer clk_htree_foot $run_end $port_y]
load_net $foot $root_net
set trunk_nets [list $root_net]
set upright_nets {}
set last $foot
for {set i 1} {$i <= $spine_count} {incr i} {
    set y [expr {$port_y + $i * $spine_length / ($spine_count + 1)}]
    set repeater [place_clock_buffer clk_htree_spine$i $center_x $y]
    set net [clock_net clk_htree_spine$i]
    drive_net $last $net
    load_net $repeater $net
    lappend trunk_nets $net
    lappend upright_nets $net
    set last $repeater
}
set center [place_clock_buffer clk_htree_center $center_x $center_y]
set net [clock_net clk_htree_spine]
drive_net $last $net
load_net $center $net
lappend trunk_nets $net
lappend upright_nets $net

# H bar
set center_net [clock_net clk_htree_center]
drive_net $center $center_net
lappend trunk_nets $center_net
set tap_nets {}
foreach side {west east} sign {-1 1} {
    set net $center_net
    for {set i 1} {$i <= $bar_count} {incr i} {
        set x [expr {$center_x + $sign * $i * $junction_x / ($bar_count + 1)}]
        set repeater [place_clock_buffer clk_htree_${side}$i $x $center_y]
        load_net $repeater $net
        set net [clock_net clk_htree_${side}$i]
        drive_net $repeater $net
        lappend trunk_nets $net
    }
    set junction [place_clock_buffer clk_htree_${side} [expr {$center_x + $sign * $junction_x}] $center_y]
    load_net $junction $net
    set junction_net [clock_net clk_htree_${side}]
    drive_net $junction $junction_net
    lappend trunk_nets $junction_net
    lappend upright_nets $junction_net
    foreach tap $taps point $tap_points {
        lassign $point x y toward
        if {($x - $center_x) * $sign < 0} continue
        set slice [[$tap getInst] getName]
        set driver [place_clock_buffer clk_htree_tap_[string map {. _ [ _ ] _ \\ {}} $slice] \
            [expr {$x + $toward * $tap_shift}] $y]
        load_net $driver $junction_net
        set net [clock_net clk_htree_tap_[string map {. _ [ _ ] _ \\ {}} $slice]]
        drive_net $driver $net
        $tap connect $net
        lappend tap_nets $net
    }
}

# Fifth branch
# The top's own registers, gates and log memories hang on one buffer beside the center. Its
# net and the nets behind the clock gates and inverters are left to the tree builder. The
# buffer stands in the center's row, 1 um east of the center buffer, so that its stub is a few
# microns long. Set 32 um below the center, the stub ran upright on Metal4 (run T28).
set branch [place_clock_buffer clk_htree_top [expr {$center_x + $cell_width + 1.0}] $center_y]
load_net $branch $center_net
set branch_net [clock_net clk_htree_top]
drive_net $branch $branch_net
foreach iterm $top_sinks { $iterm connect $branch_net }
set tree_nets [concat [list $branch_net] $gated_nets]

# Legal places
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_htree_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Routing guidance
# The clock layer range keeps every net between trunk buffers on Metal5 and TopMetal1; tap nets
# end on a slice pin and take the signal layers for their last few microns. The runs along
# Metal5 (the port's run, the H bar and the taps) get double width and spacing. The upright
# runs of the spine and the legs get no rule: with it the global router found no TopMetal1
# track for them and took Metal2 and Metal4, and TopMetal1 lines are 1.64 um wide already.
create_ndr -name clk_htree_rule -width *2 -spacing *2
foreach net [concat $trunk_nets $tap_nets] {
    if {[lsearch -exact $upright_nets $net] >= 0} continue
    assign_ndr -ndr clk_htree_rule -net [$net getName]
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# TopMetal1 keep-out
# TopMetal1 belongs to the trunk. Routing obstructions cover it everywhere but along the upright
# runs, 40 um either side of their buffers, since the detailed router otherwise takes signal
# nets up to it beside the slices' band pins and over the slices. With 10 um the spine's column
# held one power strap and eleven tracks, and the router ran the spine on Metal4 (run T23).
set margin [dbu 40.0]
set keep {}
foreach net $upright_nets {
    set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
    lappend keep [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
                       [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
                       [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
                       [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
}
set die [$block getDieArea]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]

set edges [list [$die xMin] [$die xMax]]
foreach area $keep { lappend edges [lindex $area 0] [lindex $area 2] }
set edges [lsort -integer -unique $edges]
set obstructions 0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set low [$die yMin]
    foreach area [lsort -integer -index 1 $keep] {
        lassign $area x0 y0 x1 y1
        if {$x0 >= $right || $x1 <= $left} continue
        if {$y0 > $low} {
            odb::dbObstruction_create $block $top_metal $left $low $right $y0
            incr obstructions
        }
        set low [expr {max($low, $y1)}]
    }
    if {$low < [$die yMax]} {
        odb::dbObstruction_create $block $top_metal $left $low $right [$die yMax]
        incr obstructions
    }
}

# Over the slices the top has Metal5 alone. TopMetal1 is closed over each slice whole, the
# upright runs' margins included, so that no wire can step between Metal5 rows there. The wires
# from the edge pins get their turns in the spine, where their port buffers stand.
foreach slice $slices {
    set box [$slice getBBox]
    odb::dbObstruction_create $block $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr obstructions
}
utl::report "TopMetal1 kept for [llength $upright_nets] upright trunk runs, $obstructions obstructions elsewhere and over the slices"

# Tree below the fifth branch
# Built on the branch net and the gated nets alone, so the trunk is not buffered again. The
# gated nets go first: built in one call with the branch net, the registers behind the 160
# gates came 0.7 ns after the rest, since the branch was balanced before their trees existed.
# The level's tree options (clusters of eight, skew bound) apply, with the trunk's cells.
set branch_options [list -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 {*}$tree_options]
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] {*}$branch_options
clock_tree_synthesis -clk_nets [list [$branch_net getName]] {*}$branch_options
estimate_parasitics -placement

# Arrivals
# A register behind an inverter takes the falling edge, half a period on, so each pin counts
# the earlier of its two edges.
proc clock_latency {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc mean_latency {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [clock_latency $iterm]}] }
    expr {$sum / [llength $iterms]}
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set next {}
        if {![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[llength [get_property [sta::find_pin [$output getName]] clocks]] > 0} { lappend next [$output getNet] }
            }
        }
        if {[llength $next] == 0} { lappend sinks $iterm }
        foreach net $next { lappend sinks {*}[clock_sinks $net] }
    }
    return $sinks
}

# Balance
# Delay goes in on the early side: after the branch buffer when the top's registers come
# before the slices' registers, else after both junctions, so the four taps stay equal.
proc add_delay {driver} {
    global delay_cell
    lassign [$driver getLocation] x y
    set net [[$driver findITerm X] getNet]
    set buffer [insert_buffer -buffer_cell $delay_cell -net [$net getName] \
        -location [list [microns $x] [microns [expr {$y + [[$driver getMaster] getHeight]}]]] \
        -buffer_name clk_htree_delay -net_name clk_htree_delay]
    return $buffer
}

proc latency_gap {} {
    global taps branch slice_lib clock_pin
    set slew [get_property [sta::find_pin [[lindex $taps 0] getName]] slew_max_rise]
    set inside [expr {([slice_latency $slice_lib $clock_pin min $slew] + [slice_latency $slice_lib $clock_pin max $slew]) / 2}]
    set slices [expr {[mean_latency $taps] + $inside}]
    set top [mean_latency [clock_sinks [[$branch findITerm X] getNet]]]
    list [expr {$slices - $top}] $slices $top
}

set junctions [list [$block findInst clk_htree_west] [$block findInst clk_htree_east]]
set stage 0.1
set delays 0
for {set round 0} {$round < 40} {incr round} {
    set gap [lindex [latency_gap] 0]
    if {abs($gap) <= $stage / 2} break
    if {$gap > 0} {
        add_delay $branch
    } else {
        foreach junction $junctions { add_delay $junction }
    }
    incr delays
    estimate_parasitics -placement
    set stage [expr {abs($gap - [lindex [latency_gap] 0])}]
}
detailed_placement
foreach inst [$block getInsts] {
    if {![string match clk_htree_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm X] getNet]
    if {[lsearch -exact $tree_nets $net] < 0} { set_dont_touch [get_nets [$net getName]] }
}
estimate_parasitics -placement

# Report
foreach tap $taps {
    utl::report [format "H-tree: tap %-28s %.3f ns" [[$tap getInst] getName] [clock_latency $tap]]
}
set top_sinks [clock_sinks [[$branch findITerm X] getNet]]
set latencies [lsort -real [lmap iterm $top_sinks {clock_latency $iterm}]]
lassign [latency_gap] gap slice_mean top_mean
utl::report [format "H-tree: slice registers at %.3f ns, top registers %.3f to %.3f ns (mean %.3f), %d delay stages" \
    $slice_mean [lindex $latencies 0] [lindex $latencies end] $top_mean $delays]
