# ---------------------------------------------------------------
# pdn.tcl  Slice power grid, Metal5 and TopMetal1
# ---------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]

# Core grid
# The rails feed through sparse Metal4 straps instead of via stacks to TopMetal1, so that the
# corridor along the north edge keeps every Metal5 track. Metal5 straps stop below the corridor.
set strap5_pitch  30.0
set strap5_offset 10.0
set strap5_count  [expr {int(($slice_height - 2 * $core_inset_y - $corridor_height - $strap5_offset) / $strap5_pitch)}]
set top_width     4.00
set top_pitch     75.6
set top_offset    20.0

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.00 -pitch 50.0 -offset 20.0
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -pitch $strap5_pitch -offset $strap5_offset \
    -number_of_straps $strap5_count
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Line store macros
# Turned to face east, their VDD!, VDDARRAY! and VSS! pins run across them as Metal4 bars, and
# the core grid's TopMetal1 straps reach them through via stacks. VDD! covers only the band
# beside the pin edge, which those straps miss on most macros, so each band gets a VDD strap
# of its own, clear of the other straps. It joins the core grid, since straps of a macro grid
# on TopMetal1 would cut the core grid's straps short at the macro.
set memories    [sort_by_name [instances_matching $memory_pattern]]
set core_left   [microns [[$block getCoreArea] xMin]]
set strap_keep  10.0
set strap_count [expr {int(2 * $slice_width / $top_pitch) + 2}]
foreach memory $memories {
    set box [$memory getBBox]
    set band_left  [microns [$box xMax]]
    set band_right [microns [$box xMin]]
    foreach mpin [[[$memory getMaster] findMTerm VDD!] getMPins] {
        foreach shape [$mpin getGeometry] {
            lassign [placed_rect $memory [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            if {$x1 - $x0 > [$box dx] / 2} continue
            set band_left  [expr {min($band_left, [microns $x0])}]
            set band_right [expr {max($band_right, [microns $x1])}]
        }
    }
    # The strap goes where it keeps the most room to the core straps. Straps placed within a
    # few microns of another were left out by the grid builder without a word.
    set best ""
    for {set x [expr {$band_left + $top_width / 2}]} {$x <= $band_right - $top_width / 2} {set x [expr {$x + $site_width}]} {
        set room inf
        for {set k 0} {$k < $strap_count} {incr k} {
            set room [expr {min($room, abs($core_left + $top_offset + $k * $top_pitch / 2 - $x))}]
        }
        if {$best eq "" || $room > [lindex $best 1]} { set best [list $x $room] }
    }
    lassign $best x room
    if {$best eq "" || $room < $strap_keep} {
        utl::error FLW 22 "no room for a VDD strap on the VDD! band of [$memory getName]"
    }
    add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -nets VDD -pitch $top_pitch \
        -offset [expr {$x - $core_left}] -number_of_straps 1
    utl::report [format "%s: VDD! band %.2f to %.2f um, strap at %.2f um, %.2f um from the next" [$memory getName] $band_left $band_right $x $room]
}
define_pdn_grid -macro -name memories -cells $memory_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}

# Corridor
# A Metal5 obstruction keeps the macros' via stacks out of the corridor while the grid is
# built, and goes again after it. The pins' bars under the corridor are reached through the
# same pins' bars below it.
set die [$block getDieArea]
set corridor [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
    [$die xMin] [dbu [expr {$slice_height - $corridor_height}]] [$die xMax] [$die yMax]]

pdngen
odb::dbObstruction_destroy $corridor

# Vias per supply pin
# A pin without one stops the flow.
set missing {}
foreach memory $memories {
    set counts {}
    foreach {pin vias bars reached} [macro_supply_vias $memory [dbu [expr {$slice_height - $corridor_height}]]] {
        lappend counts [format "%s %d vias on %d of %d bars" $pin $vias $reached $bars]
        if {$vias == 0} { lappend missing "[$memory getName]/$pin" }
    }
    utl::report "[$memory getName]: [join $counts {, }]"
}
if {[llength $missing]} {
    utl::error FLW 23 "supply pins without a via: $missing"
}
