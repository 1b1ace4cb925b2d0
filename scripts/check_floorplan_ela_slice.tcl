# ---------------------------------------------------------------
# check_floorplan_ela_slice.tcl  Slice floorplan and scan targets
# ---------------------------------------------------------------

set die [$block getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]

# Outline and utilization
verdict "outline" [expr {abs($width - $slice_width) < 0.01 && abs($height - $slice_height) < 0.01}] \
    [format "%.1f x %.1f um, setup asks %.1f x %.1f" $width $height $slice_width $slice_height]
set used [utilization $macro_halo]
verdict "utilization" [expr {$used >= 0.55 && $used <= 0.80}] \
    [format "%.1f%% of the core less macros and halos (62%% at the floorplan, at most 80%% placed)" [expr {100 * $used}]]

# Line store row
# The four macros stand side by side along the north edge, turned so that each pin edge faces
# west, toward the back of the macro before or the west edge, never another pin edge.
set memories [sort_by_name [instances_matching $memory_pattern]]
set bottoms [lsort -unique [lmap memory $memories { [$memory getBBox] yMin }]]
set tops    [lmap memory $memories { [$memory getBBox] yMax }]
set orients [lsort -unique [lmap memory $memories { $memory getOrient }]]
verdict "macro row" [expr {[llength $memories] == 4 && [llength $bottoms] == 1 && $height - [microns [tcl::mathfunc::max {*}$tops]] < 10.0}] \
    "[llength $memories] macros, bottom edges at [lmap y $bottoms {microns $y}] um, against the north edge"
verdict "macro orientation" [expr {$orients eq "R270"}] "orientations $orients, every pin edge west, so no two face each other"
check_halos $memories $macro_halo

# Pins
# Probe pins keep to the main region below the macro row.
set main_top [expr {[microns [lindex $bottoms 0]] - $macro_halo}]
check_pin_group probes {^probe\d\[} east [expr {0.05 * $height}] $main_top
check_pin_group clock {^clk$} south [expr {0.45 * $width}] [expr {0.55 * $width}]
check_pin_group band {^(ring_|cap_|match|wptr|rd_|rst_n|test_mode|scan_)} south [expr {0.5 * $width}] $width
check_pin_layers {Metal3 Metal4}

# Supply vias
# Every supply pin of every macro must be reached from the grid.
set missing {}
set least {}
foreach memory $memories {
    foreach {pin vias bars reached} [macro_supply_vias $memory [dbu [expr {$height - $corridor_height}]]] {
        if {$vias == 0} { lappend missing "[$memory getName]/$pin" }
        lappend least $vias
    }
}
verdict "supply vias" [expr {[llength $least] == 12 && ![llength $missing]}] \
    "[llength $least] macro supply pins, at least [tcl::mathfunc::min {*}$least] vias each[expr {[llength $missing] ? ", none on: $missing" : ""}]"

# Grid
# No Metal5 strap may enter the corridor along the north edge, and the supply pins are on TopMetal1.
set corridor_low [dbu [expr {$height - $corridor_height}]]
set intruding 0
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] eq "Metal5" && [$shape yMax] > $corridor_low} { incr intruding }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supply_layers {*}[pin_layers $bterm] }
}
verdict "corridor" [expr {$intruding == 0}] "$intruding Metal5 grid shapes above [expr {$height - $corridor_height}] um"
verdict "supply pins" [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] "on [lsort -unique $supply_layers]"
verdict "routing layers" [expr {$signal_layers eq "Metal1-Metal4"}] "the flow routes signals on $signal_layers"

# Scan
check_chains $scan_chains $sync_first
