# ---------------------------------------------------------------
# floorplan.tcl  Top outline, slices, log memories and pins
# ---------------------------------------------------------------

# Outline
set slice_master [[ord::get_db] findMaster ela_slice]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set die_width    [expr {2 * $slice_width + $spine_width}]
set die_height   [expr {2 * $slice_height + $band_height}]
utl::report [format "Die %.1f x %.1f um, %.3f mm2, aspect %.3f" $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}] [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
set core_top   [expr {$die_height - $core_inset_y}]
set core_right [expr {$die_width - $core_inset_x}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset_x $core_inset_y $core_right $core_top]
make_ela_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slices
# One abstract serves all four: mirrored so that each slice's east edge faces the spine and
# its south edge the band. Each abuts the die edge on its two outer sides, outside the core,
# so they are placed in the database directly.
set far_x [expr {$die_width - $slice_width}]
set far_y [expr {$die_height - $slice_height}]
set corners [dict create northwest [list 0 $far_y] northeast [list $far_x $far_y] \
                         southeast [list $far_x 0] southwest [list 0 0]]
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ela_slice"} { lappend slices $inst }
}
set slices [sort_by_name $slices]
if {[llength $slices] != 4} {
    utl::error FLW 30 "expected four slices, found [llength $slices]"
}
foreach slice $slices {orientation corner} $slice_places {
    set name [$slice getName]
    lassign [dict get $corners $corner] x y
    $slice setOrient $orientation
    $slice setLocation [dbu $x] [dbu $y]
    $slice setPlacementStatus FIRM
    set box [$slice getBBox]
    utl::report [format "%-9s %-5s %-10s (%7.1f %7.1f) (%7.1f %7.1f)" $name $orientation $corner \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Trigger log memories
# Both stand at the west end of the band's west arm, so that the slices' band pins between
# 613 and 742 um lie east of them. The upper memory lies against the upper slice, pin edge
# down, and the lower one is mirrored against the lower slice, pin edge up, so that their
# fences face each other across the band's middle.
set band_bottom $slice_height
set band_top    [expr {$band_bottom + $band_height}]
set logs [sort_by_name [instances_matching $log_pattern]]
set log_height [microns [[[lindex $logs 0] getMaster] getHeight]]
lassign $logs upper_log lower_log
place_macro -macro_name [$upper_log getName] -orientation R0 \
    -location [list $core_inset_x [expr {$band_top - $slice_halo - $log_height}]]
place_macro -macro_name [$lower_log getName] -orientation MX \
    -location [list $core_inset_x [expr {$band_bottom + $slice_halo}]]
foreach log $logs {
    $log setPlacementStatus FIRM
    set box [$log getBBox]
    utl::report [format "%-34s %-3s (%7.2f %7.2f) (%7.2f %7.2f)" [$log getName] [$log getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Scan flops
# Swapped before the fences and pin registers, since a swapped flop is a new instance.
swap_scan_flops scan_en

# Halos
cut_rows -halo_width_x $log_halo -halo_width_y $log_halo

# Register fences between the pin edges
# Each fence takes the rows next to its memory's pin edge. The two rows left between the
# fences are open to the placer, and give the wires that leave a fence along its length room to
# turn east.
proc place_registers_in_rows {macro rows} {
    set block [ord::get_db_block]
    set box [$macro getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set wanted {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 3} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
            if {[[$other getMTerm] getName] ni {D Q}} continue
            if {[dict exists $wanted $inst]} continue
            dict set wanted $inst [list [expr {[[$other getMTerm] getName] eq "D" ? 0 : 1}] $x]
        }
    }
    set order [lmap inst [dict keys $wanted] { list $inst {*}[dict get $wanted $inst] }]
    set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

    set ends [lrepeat [llength $rows] $left]
    set placed 0
    foreach item $order {
        lassign $item inst kind x
        set width [[$inst getMaster] getWidth]
        set origin [expr {$left + (($x - $width / 2 - $left) / $site_width) * $site_width}]
        for {set r 0} {$r < [llength $rows]} {incr r} {
            set start [expr {max($origin, [lindex $ends $r])}]
            if {$start + $width > $right} continue
            set row [lindex $rows $r]
            $inst setOrient [$row getOrient]
            $inst setLocation $start [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lset ends $r [expr {$start + $width}]
            incr placed
            break
        }
    }
    return [list $placed [dict size $wanted]]
}

set low_edge  [expr {[[$lower_log getBBox] yMax] + [dbu $log_halo]}]
set high_edge [expr {[[$upper_log getBBox] yMin] - [dbu $log_halo]}]
set middle_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [[$upper_log getBBox] xMin] || [$box xMax] < [[$lower_log getBBox] xMax]} continue
    if {[$box yMin] < $low_edge || [$box yMax] > $high_edge} continue
    lappend middle_rows [list [$box yMin] $row]
}
set middle_rows [lmap item [lsort -integer -index 0 $middle_rows] { lindex $item 1 }]
if {[llength $middle_rows] < 2 * $fence_rows + 2} {
    utl::error FLW 34 "[llength $middle_rows] rows between the log memories, the fences need [expr {2 * $fence_rows + 2}]"
}
set rows_of [dict create \
    $upper_log [lreverse [lrange $middle_rows end-[expr {$fence_rows - 1}] end]] \
    $lower_log [lrange $middle_rows 0 [expr {$fence_rows - 1}]]]

foreach log $logs {
    set prefix [string range [$log getName] 0 [string last . [$log getName]]]
    set members {}
    set area 0.0
    foreach inst [instances_matching "$prefix*"] {
        if {$inst eq $log} continue
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set rows [dict get $rows_of $log]
    set low  [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
    set high [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
    set box  [$log getBBox]
    set name [lindex [split [string trimright $prefix .] .] end]_fence
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    lassign [place_registers_in_rows $log $rows] placed wanted
    utl::report [format "%-14s %4d cells, %8.0f um2, fence %5.1f um tall from %.2f um, %d of %d pin registers set" \
        $name [llength $members] $area [microns [expr {$high - $low}]] [microns $low] $placed $wanted]
}

# Pins
# Probe pins enter north at the spine and east beside u_slice2. The clock, reset, debug and
# cross-trigger pins sit at the south end of the west edge, inside the corridor that the
# slice below keeps free of Metal5 straps, and reach the lower spine over u_slice3 on Metal5.
# Test and scan pins sit south at the spine's foot.
set spine_left  $slice_width
set spine_right [expr {$slice_width + $spine_width}]
set north_pins {}
set east_pins {}
for {set port 0} {$port < 16} {incr port} {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend north_pins "probe_n$port\[$bit\]"
        lappend east_pins  "probe_e$port\[$bit\]"
    }
}
set west_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(xtrig_|dbg_|rst_n$)} $name]} { lappend west_pins $name }
    if {[regexp {^(scan_|test_mode$)} $name]}   { lappend south_pins $name }
}

# Edge columns
# The pin placer finds no slots where a slice abuts the edge, so the Metal5 pins on the west
# and east edges are set one by one on Metal5 tracks, spacing tracks apart at least. Over a
# slice the wire from a pin can only run straight along Metal5, so tracks within 0.6 um of a
# slice's Metal5 shape are skipped, the distance at which the global router counts a track as
# taken (0.5 um left row 619.2 um of run T31 one track short). The top track of each 7.2 um
# cell of the global router is skipped too: a pin there was counted in the cell row above, and
# its wire climbed over the slice to reach it. Pins one track apart are as narrow as the layer
# allows. Each pin is centred 1 um inside the edge, so that its whole shape lies in the die.
# Evenly spread pins are set at even heights over their span, else in even steps over the free
# tracks.
proc free_edge_tracks {x from to} {
    set pitch 0.42
    set keep_out {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || [dbu $x] < [$box xMin] || [dbu $x] > [$box xMax]} continue
        foreach shape [[$inst getMaster] getObstructions] {
            if {[[$shape getTechLayer] getName] ne "Metal5"} continue
            set rect [$shape getBox]
            [$inst getTransform] apply $rect
            lappend keep_out [expr {[microns [$rect yMin]] - 0.6}] [expr {[microns [$rect yMax]] + 0.6}]
        }
    }
    set free {}
    for {set track [expr {int(ceil($from / $pitch))}]} {$track <= int(floor($to / $pitch))} {incr track} {
        set y [expr {$track * $pitch}]
        set blocked [expr {fmod($y, 7.2) > 7.2 - 0.45}]
        foreach {low high} $keep_out {
            if {$y > $low && $y < $high} { set blocked 1; break }
        }
        if {!$blocked} { dict set free $track 1 }
    }
    return $free
}

proc place_edge_column {pins x from to {spacing 2} {even 0}} {
    set pitch 0.42
    set first [expr {int(ceil($from / $pitch))}]
    set last  [expr {int(floor($to / $pitch))}]
    set free  [free_edge_tracks $x $from $to]
    if {[dict size $free] < $spacing * ([llength $pins] - 1) + 1} {
        utl::error FLW 31 "[llength $pins] pins need tracks at $x um, [dict size $free] are free"
    }
    set height [expr {$spacing > 1 ? 0.3 : 0.2}]
    set inside [expr {$x > 0 ? $x - 1.0 : $x + 1.0}]
    set spread [dict keys $free]
    set index 0.0
    set step [expr {max($spacing, double([dict size $free]) / [llength $pins])}]
    set height_step [expr {($to - $from) / [llength $pins]}]
    foreach pin $pins {
        if {$even} {
            set wanted [expr {int(round(($from + ($index + 0.5) * $height_step) / $pitch))}]
            set index [expr {$index + 1}]
        } else {
            set wanted [lindex $spread [expr {min(int($index), [llength $spread] - 1)}]]
            set index [expr {$index + $step}]
        }
        set track ""
        for {set offset 0} {$offset <= $last - $first} {incr offset} {
            foreach candidate [list [expr {$wanted + $offset}] [expr {$wanted - $offset}]] {
                if {[dict exists $free $candidate]} { set track $candidate; break }
            }
            if {$track ne ""} break
        }
        if {$track eq ""} { utl::error FLW 32 "no free track left for $pin" }
        for {set taken [expr {$track - $spacing + 1}]} {$taken < $track + $spacing} {incr taken} { dict unset free $taken }
        place_pin -pin_name $pin -layer Metal5 -location [list $inside [expr {$track * $pitch}]] -pin_size [list 2.0 $height]
    }
}

# Slice pin behind a port, through buffers
proc slice_pin_of {port} {
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "ela_slice"} { return $iterm }
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    utl::error FLW 33 "$port reaches no slice pin"
}

# The west pins take the whole corridor, up to 1 um below u_slice3's first Metal5 strap, since
# every other track of its rows is taken.
place_edge_column [concat clk [lsort -dictionary $west_pins]] 0 3.0 [expr {$corridor_height - 0.5}]

# West port buffers
# Each debug and cross-trigger pin gets its port buffer in the lower spine at its pin's
# height, so that its wire crosses u_slice3 in its own Metal5 row and turns only in the spine.
# Left to repair, the buffers stood at other heights, and some wires stepped rows over the
# slice (run T28). Four or five pins share a row, so the buffers and the input diodes are set
# side by side, legal from the start, east of the clock trunk's foot buffer at the spine's edge. Stacked on one spot, they were
# moved up to 100 um by legalization, out of their pins' rows (trial of run T29). The clock
# pins' first buffers stand there already, and the reset pins feed synchronizers that the
# placer sets.
proc set_in_row {inst row left} {
    set site [[$row getSite] getWidth]
    set box [$row getBBox]
    set left [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return [expr {$left + [[$inst getMaster] getWidth]}]
}

# Cells in the pin's cell row
# The global router works in cells of 7.2 um, fifteen Metal2 pitches. A port buffer whose input
# stands in another cell row than its pin gets a wire that the router may turn over the slice,
# where no upright layer is open. Each cell on a pin net is therefore set in a row that keeps
# its input in the pin's cell row, side by side from the given edge to the right or left, and
# locked there. Released with the pin registers, 1,083 of the 1,164 port buffers and diodes
# were moved by legalization after repair in run T31, 263 of them into another cell row.
set band_ends {}
proc set_in_band {inst x y side} {
    global band_ends
    set band  [dbu 7.2]
    set low   [expr {($y / $band) * $band}]
    set high  [expr {$low + $band}]
    set width [[$inst getMaster] getWidth]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] <= $x || abs([$box yCenter] - $y) > $band} continue
        lappend rows [list [expr {abs([$box yCenter] - $y)}] $row]
    }
    foreach candidate [lsort -integer -index 0 $rows] {
        set row [lindex $candidate 1]
        set start [expr {[dict exists $band_ends "$row $side"] ? [dict get $band_ends "$row $side"] : $x}]
        if {$side eq "left"} {
            set site [[$row getSite] getWidth]
            set origin [[$row getBBox] xMin]
            set start [expr {$origin + (($start - $width - $origin) / $site) * $site}]
        }
        $inst setPlacementStatus PLACED
        set_in_row $inst $row $start
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set box [$iterm getBBox] }
        }
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            set bbox [$inst getBBox]
            dict set band_ends "$row $side" [expr {$side eq "left" ? [$bbox xMin] : [$bbox xMax]}]
            $inst setPlacementStatus LOCKED
            return
        }
    }
    utl::error FLW 37 "no row keeps [$inst getName] in the cell row of [format %.2f [microns $y]] um"
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set west_buffers 0
foreach pin $west_pins {
    if {![regexp {^(dbg_in_|dbg_out_|xtrig_)} $pin]} continue
    set bterm [$block findBTerm $pin]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set y [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
    set name [string map {[ _ ] {}} $pin]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [expr {$input ? "sg13g2_buf_2" : "sg13g2_buf_4"}] \
        -net [[$bterm getNet] getName] -buffer_name ${name}_buffer -net_name ${name}_buffered]]
    set_in_band $buffer [dbu [expr {$spine_left + 20.0}]] $y right

    # An output that the block also reads keeps its inner loads ahead of the port buffer.
    if {!$input} {
        set inner [[$buffer findITerm A] getNet]
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $inner
        }
    }
    $buffer setDoNotTouch 1
    incr west_buffers
    if {$input} {
        set diode [odb::dbInst_create $block $diode_master ${name}_diode]
        [$diode findITerm A] connect [$bterm getNet]
        set_in_band $diode [dbu [expr {$spine_left + 20.0}]] $y right
    }
    [$bterm getNet] setDoNotTouch 1
}
utl::report "West pins: $west_buffers port buffers set in the spine"

# East probes
# They cross u_slice2 straight west on Metal5, in the order of the slice pins that they feed.
# The span is centred on the window of those pins, as far as the slice's top allows, and
# widened until the pins take half of its free tracks. With every free track of the window
# taken, the router's Metal5 rows over u_slice2 filled up and wires turned upright over the
# slice, where no upright layer is open. Wires from beyond the window climb in the lower spine.
set targets {}
foreach pin $east_pins {
    lassign [[slice_pin_of $pin] getAvgXY] found x y
    lappend targets [list $pin [microns $y]]
}
set targets [lsort -real -index 1 $targets]
set middle [expr {([lindex $targets 0 1] + [lindex $targets end 1]) / 2}]
for {set half 10.0} {$half < $slice_height / 2} {set half [expr {$half + 10.0}]} {
    set east_high [expr {min($slice_height - 10.0, $middle + $half)}]
    set east_low  [expr {max(10.0, $east_high - 2 * $half)}]
    if {[dict size [free_edge_tracks $die_width $east_low $east_high]] >= 2 * [llength $targets]} break
}
place_edge_column [lmap target $targets { lindex $target 0 }] $die_width $east_low $east_high 1 1
utl::report [format "East probes: %d pins between %.2f and %.2f um, slice pins between %.2f and %.2f um" \
    [llength $targets] $east_low $east_high [lindex $targets 0 1] [lindex $targets end 1]]

# East probe buffers
# Left to repair, the port buffers would land at the nearest rows to the pins, in the band's
# east arm, and each wire would climb over u_slice2, where it has no upright layer. Each port
# gets its buffer in the spine at its pin's height instead, so that the climb to the slice pin
# falls in the spine.
# The wire from the pin to its buffer crosses u_slice2 on Metal5, about 1 mm, and has no
# higher layer to jump to. Each buffer input therefore gets a diode beside it. Antenna repair
# after global routing cannot add it, since these nets are held.
set east_buffers 0
foreach target $targets {
    set pin [lindex $target 0]
    set net [[$block findBTerm $pin] getNet]
    set y [[[lindex [[$block findBTerm $pin] getBPins] 0] getBBox] yCenter]
    lassign [[slice_pin_of $pin] getAvgXY] found x
    set side [expr {[microns $x] > $slice_width + $spine_width / 2 ? "left" : "right"}]
    set x [dbu [expr {$side eq "left" ? $spine_right - 8.0 : $spine_left + 8.0}]]
    set name [string map {[ _ ] {}} $pin]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered]]
    set_in_band $buffer $x $y $side
    $buffer setDoNotTouch 1
    incr east_buffers
    set diode [odb::dbInst_create $block $diode_master ${name}_diode]
    [$diode findITerm A] connect [[$block findBTerm $pin] getNet]
    set_in_band $diode $x $y $side
    [[$block findBTerm $pin] getNet] setDoNotTouch 1
}
utl::report "East probes: $east_buffers port buffers set in the spine"

# North probes
# They run down the upper spine on Metal2 and Metal4 to the probe windows of the upper
# slices, u_slice0's in the west half and u_slice1's in the east half. Each half is ordered by
# the height of the slice pins, so that the wire that turns into its slice first runs nearest
# that slice, and no wire crosses another on its way down. Neighbours in that order share one
# track, one on each layer.
set spine_middle [expr {$slice_width + $spine_width / 2}]
set halves {west {} east {}}
set north_reach 0.0
foreach pin $north_pins {
    lassign [[slice_pin_of $pin] getAvgXY] found x y
    dict lappend halves [expr {[microns $x] < $spine_middle ? "west" : "east"}] [list $pin [microns $y]]
    set north_reach [expr {max($north_reach, [microns $y])}]
}
set pitch 0.48
set pin_y [expr {$die_height - 1.0}]
foreach {half from to} [list west [expr {$spine_left + 5.0}] [expr {$spine_middle - 1.0}] \
                             east [expr {$spine_right - 5.0}] [expr {$spine_middle + 1.0}]] {
    set targets [lsort -real -decreasing -index 1 [dict get $halves $half]]
    set pairs [expr {([llength $targets] + 1) / 2}]
    set first [expr {round($from / $pitch)}]
    set last  [expr {round($to / $pitch)}]
    set step  [expr {double($last - $first) / max(1, $pairs - 1)}]
    if {abs($step) < 1.0} {
        utl::error FLW 35 "[llength $targets] north probes need $pairs tracks in the $half half"
    }
    set index 0
    foreach target $targets {
        set track [expr {$first + round(($index / 2) * $step)}]
        set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
        place_pin -pin_name [lindex $target 0] -layer $layer -location [list [expr {$track * $pitch}] $pin_y] \
            -pin_size {0.2 2.0}
        incr index
    }
}

# Upper spine
# The 512 north probe wires take about three quarters of the upper spine's upright tracks
# above the probe windows. Below the north port buffers the rows there are removed, so that no
# logic, supply rail or rail via stack stands in their way.
set north_from [expr {$north_reach + 10.0}]
set north_to   [expr {$die_height - 40.0}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [dbu $spine_left] || [$box xMax] > [dbu $spine_right]} continue
    if {[$box yMin] < [dbu $north_from] || [$box yMax] > [dbu $north_to]} continue
    odb::dbRow_destroy $row
    incr removed
}
utl::report [format "Upper spine: %d rows removed between %.2f and %.2f um" $removed $north_from $north_to]

set_io_pin_constraint -pin_names [lsort -dictionary $south_pins] -region bottom:[expr {$spine_left + 5}]-[expr {$spine_right - 5}] -group -order
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -min_distance 0.48 -corner_avoidance 0
