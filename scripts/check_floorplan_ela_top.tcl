# ---------------------------------------------------------------
# check_floorplan_ela_top.tcl  Top floorplan and scan targets
# ---------------------------------------------------------------

set die [$block getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
set slice_master [[ord::get_db] findMaster ela_slice]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Outline
set aspect [expr {max($width, $height) / min($width, $height)}]
verdict "outline" [expr {$width * $height <= 7.0e6 && $aspect >= 1.0 && $aspect <= 1.25}] \
    [format "%.1f x %.1f um, %.3f mm2 (at most 7), aspect %.3f (1.0 to 1.25)" $width $height [expr {$width * $height / 1e6}] $aspect]
verdict "cross" [expr {abs($width - 2 * $slice_width - $spine_width) < 0.01 && abs($height - 2 * $slice_height - $band_height) < 0.01}] \
    "spine $spine_width um and band $band_height um between the slices"

# Slices
set far_x [expr {$width - $slice_width}]
set far_y [expr {$height - $slice_height}]
set expected [dict create northwest [list 0 $far_y] northeast [list $far_x $far_y] southeast [list $far_x 0] southwest [list 0 0]]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ela_slice"} { lappend slices $inst }
}
set slices [sort_by_name $slices]
foreach slice $slices {orientation corner} $slice_places {
    lassign [box_um [$slice getBBox]] x0 y0
    lassign [dict get $expected $corner] x y
    verdict "slice [$slice getName]" [expr {[$slice getOrient] eq $orientation && abs($x0 - $x) < 0.01 && abs($y0 - $y) < 0.01}] \
        "[$slice getOrient] at ([format %.1f $x0] [format %.1f $y0]), wanted $orientation at the $corner corner"
}

# Log memories in the band's west arm
set logs [sort_by_name [instances_matching $log_pattern]]
set outside {}
foreach log $logs {
    lassign [box_um [$log getBBox]] x0 y0 x1 y1
    if {$x1 > $slice_width || $y0 < $slice_height || $y1 > $slice_height + $band_height} { lappend outside [$log getName] }
}
verdict "log memories" [expr {[llength $logs] == 2 && ![llength $outside]}] \
    "[llength $logs] in the band's west arm[expr {[llength $outside] ? ", outside: $outside" : ""}]"
check_halos $logs $log_halo

# Band pins of the west slices
# Their control, ring and readout wires leave the slice edges that face the band, and a log
# memory against such an edge closes it. The clock pin is left out, since the clock trunk
# reaches it from above.
set band_middle [expr {$slice_height + $band_height / 2}]
set band_pins {}
foreach slice [list [lindex $slices 0] [lindex $slices 3]] {
    set upper [expr {[$slice getOrient] eq "R0"}]
    set edge [expr {$upper ? $slice_height + $band_height : $slice_height}]
    foreach iterm [$slice getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
        lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
        # A pin within 1 um of the edge faces the band; the slice's pins straddle its edge.
        if {$y0 <= $edge + 1.0 && $y1 >= $edge - 1.0} { lappend band_pins [list [expr {($x0 + $x1) / 2}] $upper] }
    }
}
set covered 0
foreach pin $band_pins {
    lassign $pin x upper
    foreach log $logs {
        lassign [box_um [$log getBBox]] x0 y0 x1 y1
        if {$x < $x0 - $log_halo || $x > $x1 + $log_halo} continue
        if {($upper && $y1 > $band_middle) || (!$upper && $y0 < $band_middle)} { incr covered; break }
    }
}
verdict "band pins" [expr {[llength $band_pins] && !$covered}] \
    "[llength $band_pins] pins of u_slice0 and u_slice3 face the band, $covered of them behind a log memory"

# Pins
set spine_left  $slice_width
set spine_right [expr {$slice_width + $spine_width}]
check_pin_group "north probes" {^probe_n\d+\[} north $spine_left $spine_right
check_pin_group "east probes" {^probe_e\d+\[} east 0 $slice_height
check_pin_group "west group" {^(clk|rst_n|dbg_|xtrig_)} west 0 $corridor_height
check_pin_group "test" {^(test_mode|scan_)} south $spine_left $spine_right
check_pin_layers {Metal2 Metal3 Metal4 Metal5}

# North probe order
# Across each half of the spine, from its slice inwards, the slice pins that the north probes
# feed must come in falling order, so that no two wires cross on their way down.
proc slice_iterm_of {bterm} {
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "ela_slice"} { return $iterm }
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return NULL
}
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set crossings 0
set traced 0
foreach half {west east} {
    set order {}
    foreach bterm [ports_matching {^probe_n\d+\[}] {
        set iterm [slice_iterm_of $bterm]
        if {$iterm eq "NULL"} continue
        lassign [pin_centre $bterm] x
        if {($x < $spine_middle) != ($half eq "west")} continue
        lassign [$iterm getAvgXY] found slice_x slice_y
        lappend order [list [expr {$half eq "west" ? $x : -$x}] [microns $slice_y]]
        incr traced
    }
    set columns {}
    foreach item $order {
        lassign $item x y
        dict lappend columns [format %.3f $x] $y
    }
    set floor inf
    foreach x [lsort -real [dict keys $columns]] {
        set heights [dict get $columns $x]
        if {[tcl::mathfunc::max {*}$heights] > $floor + 0.01} { incr crossings }
        set floor [tcl::mathfunc::min {*}$heights]
    }
}
verdict "north probe order" [expr {$traced == 512 && !$crossings}] \
    "$traced of 512 north probes traced to a slice pin, $crossings out of order"

# TopMetal2 spacing
# Parallel TopMetal2 lines wider than 5 um must keep 5 um apart over runs of more than 50 um.
set wide {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
            if {min([$shape getDX], [$shape getDY]) > [dbu 5.0]} { lappend wide $shape }
        }
    }
}
verdict "TopMetal2 width" [expr {![llength $wide]}] "[llength $wide] TopMetal2 lines wider than 5 um, so the spacing rule binds none"
verdict "routing layers" [expr {$signal_layers eq "Metal1-Metal5" && $clock_layers eq "Metal5-TopMetal1"}] \
    "the flow routes signals on $signal_layers and clocks on $clock_layers"

# Scan
check_chains $scan_chains $sync_first
