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

# Line store row
# The four macros stand upright in one row along the outer (north) edge, turned so that the pin
# edge faces west. Each has an upright strip of strip_width on its pin side, which opens south
# into the main logic region below the row. Pins of one macro face the back of the one before,
# never another pin edge. The row ends flush with the core's east edge, so that the strips of
# the two eastern macros open west of where they did with the pins facing east, away from the
# crossbar fence's corner (runs S37 and S41).
set memories [sort_by_name [instances_matching $memory_pattern]]
if {[llength $memories] != 4} {
    utl::error FLW 20 "expected four line store macros, found [llength $memories]"
}
set memory_width  [microns [[[lindex $memories 0] getMaster] getHeight]]
set memory_height [microns [[[lindex $memories 0] getMaster] getWidth]]
set core_width    [expr {$core_right - $core_inset_x}]
set row_width     [expr {4 * ($memory_width + 2 * $macro_halo) - $macro_halo}]
set strip_width   [expr {floor(($core_width - $row_width) / 4 / $site_width) * $site_width}]
set memory_bottom [expr {$core_top - $memory_height}]
set memory_bottom [expr {$core_inset_y + floor(($memory_bottom - $core_inset_y) / $row_height) * $row_height}]
set main_top      [expr {$memory_bottom - $macro_halo}]
set pitch         [expr {$memory_width + 2 * $macro_halo + $strip_width}]
if {$core_inset_x + 4 * $pitch - $macro_halo > $core_right + 0.01} {
    utl::error FLW 21 "the line store row needs [expr {4 * $pitch - $macro_halo}] um, the core has $core_width"
}
set left [expr {$core_right - 4 * $pitch + $macro_halo + $strip_width + $macro_halo}]
set left [expr {floor($left / $site_width) * $site_width}]
foreach memory $memories {
    place_macro -macro_name [$memory getName] -location [list $left $memory_bottom] -orientation $memory_orient
    $memory setPlacementStatus FIRM
    set left [expr {$left + $pitch}]
}
utl::report [format "Line store row: strips %.2f um wide, main region %.2f um tall" $strip_width [expr {$main_top - $core_inset_y}]]

# Probe pin window, beside the main region
set probe_from [expr {$slice_height * 0.05}]
set probe_to   [expr {$main_top - 10.0}]

# Scan flops
# Swapped before the fences and pin registers, since a swapped flop is a new instance.
swap_scan_flops scan_en

# Halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Register fences
# Each wrapper's registers are fenced in a column against its macro's pin edge, sized from the
# wrapper's own cell area at fence_fill and never narrower than two registers. A placement
# blockage covers the rest of each strip until global placement is done, so that general logic
# stays out of the strips.
set block [ord::get_db_block]
foreach memory $memories {
    set prefix [string range [$memory getName] 0 [string last . [$memory getName]]]
    set members {}
    set area 0.0
    set widest 0.0
    foreach inst [instances_matching "$prefix*"] {
        if {$inst eq $memory} continue
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        set widest [expr {max($widest, [microns [$master getWidth]])}]
    }
    set box [$memory getBBox]
    set fence_right [expr {[microns [$box xMin]] - $macro_halo}]
    set fence_right [expr {$core_inset_x + floor(($fence_right - $core_inset_x) / $site_width) * $site_width}]
    set fence_width [expr {max($area / ([microns [$box dy]] * $fence_fill), 2 * $widest)}]
    set fence_width [expr {ceil($fence_width / $site_width) * $site_width}]
    set fence_left  [expr {$fence_right - $fence_width}]
    set strip_left  [expr {[microns [$box xMin]] - $macro_halo - $strip_width}]
    if {$strip_left < $core_inset_x + $strip_width} { set strip_left $core_inset_x }
    set name   [lindex [split [string trimright $prefix .] .] end]_fence
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $fence_left] [dbu $memory_bottom] [dbu $fence_right] [$box yMax]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    if {$fence_left - $strip_left > $site_width} {
        odb::dbBlockage_create $block [dbu $strip_left] [dbu $memory_bottom] [dbu $fence_left] [$box yMax]
    }
    lassign [place_pin_registers_beside $memory $prefix $fence_left $fence_right west] placed wanted
    utl::report [format "%-12s %4d cells, %8.0f um2, fence %5.1f um wide, %d of %d pin registers set" \
        $name [llength $members] $area $fence_width $placed $wanted]
}

# Byte crossbar fence
# The probe registers, the select decode, the AND-OR array and the crossbar's output registers
# are fenced at the east end of the main region, beside the probe pins, so that the array's
# wires stay inside it and only its registered outputs run west across the fence's edge. The
# logic is the combinational fan-in of the crossbar's registers, back to the nearest registers
# or ports. At 80% the array is too dense for four routing layers, so crossbar_fill is lower.
proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

set crossbar {}
set plane_registers {}
foreach inst [instances_matching $crossbar_pattern] {
    if {![is_register $inst]} continue
    dict set crossbar $inst 1
    if {[regexp {\.(sample|toggled)\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} {
        dict lappend plane_registers [expr {$bit % 8}] [list [expr {$bit / 8}] $inst]
    }
    # The change flags and the change count take a bit of every plane, so they are set with
    # the middle plane, after its own registers.
    if {[regexp {\.(changed|change_count)\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} {
        dict lappend plane_registers 4 [list [expr {($kind eq "changed" ? 100 : 200) + $bit}] $inst]
    }
}
set pending [dict keys $crossbar]
foreach bterm [$block getBTerms] {
    if {![string match probe* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} { dict set crossbar [$iterm getInst] 1 }
    }
}
while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} continue
        set source [$driver getInst]
        if {[dict exists $crossbar $source] || [is_register $source] || [[$source getMaster] isBlock]} continue
        dict set crossbar $source 1
        lappend pending $source
    }
}
set crossbar_area 0.0
foreach inst [dict keys $crossbar] {
    set master [$inst getMaster]
    set crossbar_area [expr {$crossbar_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set main_height    [expr {$main_top - $core_inset_y}]
set crossbar_width [expr {ceil($crossbar_area / ($main_height * $crossbar_fill) / $site_width) * $site_width}]
set crossbar_left  [expr {$core_right - $crossbar_width}]
set region [odb::dbRegion_create $block crossbar_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $crossbar_left] [dbu $core_inset_y] [dbu $core_right] [dbu $main_top]
set group [odb::dbGroup_create $region crossbar_fence]
foreach inst [dict keys $crossbar] { $group addInst $inst }

# Output registers by bit plane
# The probe pins come in bit planes (bit k of every probe byte together), so the probe
# registers of a plane settle in one band of the fence's height. The sample and toggled
# registers of each plane are set at the fence's west edge in that band, in byte order, and
# held there through global placement. Each plane's share of the array then settles in its
# band and each byte's decode across the bands, and the probe bits run along their bands. Left
# free, the registers gathered by byte, each byte's logic drew every probe bit, and the fence
# overflowed.
set fence_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [dbu $crossbar_left] || [$box xMax] < [dbu $core_right] || [$box yMax] > [dbu $main_top]} continue
    lappend fence_rows [list [$box yMin] $row]
}
set band_height [expr {($probe_to - $probe_from) / 8}]
dict for {plane registers} $plane_registers {
    set low  [dbu [expr {$probe_from + $plane * $band_height}]]
    set high [dbu [expr {$probe_from + ($plane + 1) * $band_height - $row_height}]]
    set rows [lsort -integer -index 0 [lmap item $fence_rows {
        expr {[lindex $item 0] >= $low && [lindex $item 0] <= $high ? $item : [continue]}
    }]]
    set ends [lrepeat [llength $rows] [dbu $crossbar_left]]
    set index 0
    foreach item [lsort -integer -index 0 $registers] {
        set inst [lindex $item 1]
        set r [expr {$index % [llength $rows]}]
        lassign [lindex $rows $r] y row
        $inst setOrient [$row getOrient]
        $inst setLocation [lindex $ends $r] $y
        $inst setPlacementStatus FIRM
        lset ends $r [expr {[lindex $ends $r] + [[$inst getMaster] getWidth]}]
        incr index
    }
}
utl::report [format "crossbar_fence %5d cells, %8.0f um2 at %.0f%%, x %.2f to %.2f um, %d output registers set by plane" \
    [dict size $crossbar] $crossbar_area [expr {100 * $crossbar_fill}] $crossbar_left $core_right \
    [llength [join [dict values $plane_registers]]]]

# Pins
# In its own frame the slice faces the spine with its east edge and the band with its south
# edge. Probe pins take the east edge beside the main region, a bit plane at a time (bit k of
# each of the 32 probe bytes, from bit 0 up), so that each plane of the crossbar keeps to one
# band. Control, ring, readout and test pins sit on the south edge toward the inner corner and
# end just short of the crossbar fence. The top's log memories fill its band's west arm up to
# 604 um from the outer edge, so these pins must stay east of that, and they are set two Metal4
# tracks apart, closer than the pin placer's spacing allows. The clock pin sits at the middle of
# the south edge.
set probe_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
    for {set byte 0} {$byte < 32} {incr byte} {
        lappend probe_pins "probe[expr {$byte / 4}]\[[expr {8 * ($byte % 4) + $bit}]\]"
    }
}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match probe* $name] || $name eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
    lappend south_pins $name
}
set south_pitch [expr {2 * $site_width}]
set south_to    [expr {floor(($crossbar_left - 2.0) / $south_pitch) * $south_pitch}]

# SOUTH_PIN_SHIFT moves the south pins by whole pitches, east if positive, to try the global
# route's margin against the pins' place.
set south_to    [expr {$south_to + [setting SOUTH_PIN_SHIFT 0] * $south_pitch}]
set south_from  [expr {$south_to - $south_pitch * ([llength $south_pins] - 1)}]
set x $south_from
foreach pin [lsort -dictionary $south_pins] {
    place_pin -pin_name $pin -layer $pin_layer_south -location [list $x 0] -pin_size {0.3 2.0}
    set x [expr {$x + $south_pitch}]
}
utl::report [format "South pins: %d from %.2f to %.2f um" [llength $south_pins] $south_from $south_to]
place_pin -pin_name clk -layer $pin_layer_south -location [list [expr {$slice_width / 2}] 0] -pin_size {0.3 2.0}
set_io_pin_constraint -pin_names $probe_pins -region right:$probe_from-$probe_to -group -order
place_pins -hor_layers $pin_layer_east -ver_layers $pin_layer_south -min_distance 1.0
