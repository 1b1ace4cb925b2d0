# ---------------------------------------------------------------
# lanes.tcl  Metal5 lanes of the edge pin wires
# ---------------------------------------------------------------

# Over a slice the top has Metal5 alone, and the detailed router assigns the tracks of a gcell
# row without keeping the wires' order. Two edge pin wires that swap tracks must cross, which
# they can only do by a short (runs T20, T21 and a trial of T29) or by a step through TopMetal1
# (run T28). Before detailed routing, a Metal5 obstruction closes the tracks between each two
# neighbouring pins of a column across the slice beside them, so that every wire keeps its
# pin's own track from the edge to the spine. The global router does not see the lanes: with
# them its capacity over u_slice2 equalled the wires, and it overflowed. Each lane leaves the
# layer's spacing to the wires beside it, and twice that beside a wire of double width.
set block [ord::get_db_block]
set die [$block getDieArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set half_width [dbu 0.1]
set spacing    [dbu 0.21]
set pin_clearance [dbu 0.5]

set columns {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "Metal5"} continue
            if {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } else {
                continue
            }
            set reach [expr {$half_width + $spacing}]
            set net [$bterm getNet]
            if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} { set reach [expr {2 * $reach}] }
            dict lappend columns $side [list [$box yCenter] $reach [$box xMin] [$box xMax]]
        }
    }
}

proc slice_at {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} { return $box }
    }
    return ""
}

set lanes 0
dict for {side pins} $columns {
    set pins [lsort -integer -index 0 $pins]
    foreach below [lrange $pins 0 end-1] above [lrange $pins 1 end] {
        lassign $below y0 reach0 pin_left pin_right
        lassign $above y1 reach1
        set bottom [expr {$y0 + $reach0}]
        set top    [expr {$y1 - $reach1}]
        if {$top - $bottom < 2 * $half_width} continue
        set slice [slice_at [expr {$side eq "west" ? $pin_right : $pin_left}] $y0]
        if {$slice eq ""} continue
        set left  [expr {$side eq "west" ? $pin_right + $pin_clearance : [$slice xMin]}]
        set right [expr {$side eq "west" ? [$slice xMax] : $pin_left - $pin_clearance}]
        odb::dbObstruction_create $block $metal5 $left $bottom $right $top
        incr lanes
    }
}
utl::report "Edge pin lanes: $lanes Metal5 tracks closed between the edge pins over the slices"
