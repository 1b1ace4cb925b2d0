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
# Both stand in the band's west arm against the west edge, one above the other, pin edge down,
# each with its register fence below it, clear of the probe wires in the spine and over the
# east slices.
set band_bottom $slice_height
set logs [sort_by_name [instances_matching $log_pattern]]
set log_width  [microns [[[lindex $logs 0] getMaster] getWidth]]
set log_height [microns [[[lindex $logs 0] getMaster] getHeight]]
set band_top [expr {$band_bottom + $band_height}]
set log_top  [expr {$band_top - $log_halo}]
foreach log $logs {
    set bottom [expr {$log_top - $log_height}]
    set bottom [expr {$core_inset_y + floor(($bottom - $core_inset_y) / $row_height) * $row_height}]
    place_macro -macro_name [$log getName] -location [list $core_inset_x $bottom] -orientation R0
    $log setPlacementStatus FIRM
    set log_top [expr {$bottom - $log_halo - ($band_height / 2 - $log_height - 2 * $log_halo)}]
}

# Scan flops
# Swapped before the fences and pin registers, since a swapped flop is a new instance.
swap_scan_flops scan_en

# Halos
cut_rows -halo_width_x $log_halo -halo_width_y $log_halo

# Register fences below the log memories
# A fence keeps to the rows that run under the whole memory, since the halo of the memory or
# slice below cuts the others short.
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
    lassign [$log getLocation] left bottom
    set rows [expr {max(2, int(ceil($area / ($log_width * $fence_fill) / $row_height)))}]
    set rows [llength [free_rows_below $log $log_halo $rows]]
    set top    [expr {[microns $bottom] - $log_halo}]
    set top    [expr {$core_inset_y + floor(($top - $core_inset_y) / $row_height) * $row_height}]
    set low    [expr {$top - $rows * $row_height}]
    set name   [lindex [split [string trimright $prefix .] .] end]_fence
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left [dbu $low] [expr {$left + [dbu $log_width]}] [dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    lassign [place_pin_registers $log $log_halo $rows] placed wanted
    utl::report [format "%-14s %4d cells, %8.0f um2, fence %5.1f um tall, %d of %d pin registers set" \
        $name [llength $members] $area [expr {$top - $low}] $placed $wanted]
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
# slice the wire from a pin can only run straight along Metal5, so tracks that a slice's Metal5
# strap covers are skipped. Pins one track apart are as narrow as the layer allows. Each pin
# is centred 1 um inside the edge, so that its whole shape lies in the die.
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
            lappend keep_out [expr {[microns [$rect yMin]] - 0.5}] [expr {[microns [$rect yMax]] + 0.5}]
        }
    }
    set free {}
    for {set track [expr {int(ceil($from / $pitch))}]} {$track <= int(floor($to / $pitch))} {incr track} {
        set y [expr {$track * $pitch}]
        set blocked 0
        foreach {low high} $keep_out {
            if {$y > $low && $y < $high} { set blocked 1; break }
        }
        if {!$blocked} { dict set free $track 1 }
    }
    return $free
}

proc place_edge_column {pins x from to {spacing 2}} {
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
    foreach pin $pins {
        set wanted [lindex $spread [expr {min(int($index), [llength $spread] - 1)}]]
        set index [expr {$index + $step}]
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

place_edge_column [concat clk [lsort -dictionary $west_pins]] 0 5.0 [expr {$corridor_height - 5.0}]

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
place_edge_column [lmap target $targets { lindex $target 0 }] $die_width $east_low $east_high 1
utl::report [format "East probes: %d pins between %.2f and %.2f um, slice pins between %.2f and %.2f um" \
    [llength $targets] $east_low $east_high [lindex $targets 0 1] [lindex $targets end 1]]

# East probe buffers
# Left to repair, the port buffers would land at the nearest rows to the pins, in the band's
# east arm, and each wire would climb over u_slice2, where it has no upright layer. Each port
# gets its buffer in the spine at its pin's height instead, so that the climb to the slice pin
# falls in the spine. The buffers are held in place through global placement and kept by the
# later buffer passes.
set east_buffers 0
foreach target $targets {
    set pin [lindex $target 0]
    set net [[$block findBTerm $pin] getNet]
    set y [microns [[[lindex [[$block findBTerm $pin] getBPins] 0] getBBox] yCenter]]
    lassign [[slice_pin_of $pin] getAvgXY] found x
    set x [expr {[microns $x] > $slice_width + $spine_width / 2 ? $spine_right - 8.0 : $spine_left + 8.0}]
    set name [string map {[ _ ] {}} $pin]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
    foreach iterm [[[$block findBTerm $pin] getNet] getITerms] {
        set buffer [$iterm getInst]
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
        incr east_buffers
    }
    [[$block findBTerm $pin] getNet] setDoNotTouch 1
}
utl::report "East probes: $east_buffers port buffers set in the spine"

# Upper spine
# The 512 north probe wires run down the upper spine to the slices' probe windows by the band,
# and take about three quarters of its upright tracks above them. Logic there is held to a low
# density, so that the rest of those tracks serve it. The port buffers keep a band of full
# density along the north edge.
set north_reach 0.0
foreach pin $north_pins {
    lassign [[slice_pin_of $pin] getAvgXY] found x y
    set north_reach [expr {max($north_reach, [microns $y])}]
}
set north_from [expr {$north_reach + 10.0}]
set north_to   [expr {$die_height - 40.0}]
create_blockage -region [list $spine_left $north_from $spine_right $north_to] -max_density 25
utl::report [format "Upper spine: logic from %.2f to %.2f um held to 25%%" $north_from $north_to]

set_io_pin_constraint -pin_names $north_pins -region top:[expr {$spine_left + 5}]-[expr {$spine_right - 5}]
set_io_pin_constraint -pin_names [lsort -dictionary $south_pins] -region bottom:[expr {$spine_left + 5}]-[expr {$spine_right - 5}] -group -order
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -min_distance 0.48 -corner_avoidance 0
