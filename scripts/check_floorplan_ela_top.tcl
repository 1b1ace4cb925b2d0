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

# Pins
set spine_left  $slice_width
set spine_right [expr {$slice_width + $spine_width}]
check_pin_group "north probes" {^probe_n\d+\[} north $spine_left $spine_right
check_pin_group "east probes" {^probe_e\d+\[} east 0 $slice_height
check_pin_group "west group" {^(clk|rst_n|dbg_|xtrig_)} west 0 $corridor_height
check_pin_group "test" {^(test_mode|scan_)} south $spine_left $spine_right
check_pin_layers {Metal2 Metal3 Metal4 Metal5}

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
