# ---------------------------------------------------------------
# floorplan.tcl  Slice outline, line store, pins and scan swap
# ---------------------------------------------------------------

# Outline
set core_top   [expr {$slice_height - $core_inset_y}]
set core_right [expr {$slice_width - $core_inset_x}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $slice_width $slice_height] \
    -core_area [list $core_inset_x $core_inset_y $core_right $core_top]
make_ela_tracks
set_routing_layers -signal $signal_layers

# Line store column
# The four macros stand in one column against the outer (west) edge, pin edge down, each with
# a logic strip of strip_height below it. Macro bottoms are snapped to the row grid.
set memories [sort_by_name [instances_matching $memory_pattern]]
if {[llength $memories] != 4} {
    utl::error FLW 20 "expected four line store macros, found [llength $memories]"
}
set memory_height [microns [[[lindex $memories 0] getMaster] getHeight]]
set memory_width  [microns [[[lindex $memories 0] getMaster] getWidth]]
set top_edge $core_top
foreach memory $memories {
    set bottom [expr {$top_edge - $memory_height}]
    set bottom [expr {$core_inset_y + floor(($bottom - $core_inset_y) / $row_height) * $row_height}]
    place_macro -macro_name [$memory getName] -location [list $core_inset_x $bottom] -orientation R0
    $memory setPlacementStatus FIRM
    dict set memory_bottom [$memory getName] $bottom
    set top_edge [expr {$bottom - $macro_halo - $strip_height}]
}
# The last strip may run short by up to half its height, against the band.
if {$top_edge < $core_inset_y - $strip_height / 2} {
    utl::error FLW 21 "the line store column needs [expr {$core_top - $top_edge}] um, the core has [expr {$core_top - $core_inset_y}]"
}

# Scan flops
# Swapped before the fences and pin registers, since a swapped flop is a new instance.
swap_scan_flops scan_en

# Halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Register fences
# Each wrapper's input and output registers are fenced in a band right below its macro's pins.
# The band is sized from the wrapper's own cell area at fence_fill.
set block [ord::get_db_block]
foreach memory $memories {
    set prefix [string range [$memory getName] 0 [string last . [$memory getName]]]
    set members {}
    set area 0.0
    foreach inst [instances_matching "$prefix*"] {
        if {$inst eq $memory} continue
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set rows [expr {max(2, int(ceil($area / ($memory_width * $fence_fill) / $row_height)))}]
    set top    [expr {[dict get $memory_bottom [$memory getName]] - $macro_halo}]
    set top    [expr {$core_inset_y + floor(($top - $core_inset_y) / $row_height) * $row_height}]
    set bottom [expr {$top - $rows * $row_height}]
    set name   [lindex [split [string trimright $prefix .] .] end]_fence
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $core_inset_x] [dbu $bottom] [dbu [expr {$core_inset_x + $memory_width}]] [dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    lassign [place_pin_registers $memory $macro_halo $rows] placed wanted
    utl::report [format "%-12s %4d cells, %8.0f um2, fence %5.1f um tall, %d of %d pin registers set" \
        $name [llength $members] $area [expr {$top - $bottom}] $placed $wanted]
}

# Pins
# In its own frame the slice faces the spine with its east edge and the band with its south
# edge. Probe pins take the east edge in bit order. Control, ring, readout and test pins sit on
# the south edge toward the inner corner, east of the macro column, so that their wires stay
# out of the lowest strip. The clock pin sits at the middle of the south edge.
set probe_pins {}
for {set port 0} {$port < 8} {incr port} {
    for {set bit 0} {$bit < 32} {incr bit} { lappend probe_pins "probe$port\[$bit\]" }
}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match probe* $name] || $name eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
    lappend south_pins $name
}
set inner_from [expr {$core_inset_x + $memory_width + $macro_halo + 2.0}]
set probe_from [expr {$slice_height * 0.10}]
set_io_pin_constraint -pin_names $probe_pins -region right:$probe_from-[expr {$slice_height - $corridor_height}] -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $south_pins] -region bottom:$inner_from-[expr {$core_right - 2.0}] -group -order
place_pin -pin_name clk -layer $pin_layer_south -location [list [expr {$slice_width / 2}] 0] -pin_size {0.3 2.0}
place_pins -hor_layers $pin_layer_east -ver_layers $pin_layer_south -min_distance 1.0
