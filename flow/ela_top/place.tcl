# ---------------------------------------------------------------
# place.tcl  Top placement, scan stitching and repair
# ---------------------------------------------------------------

read_sdc $sdc_file
set_ela_wire_rc slow

# Repair limit
# The cells' own limit is 2.5 ns, which lets repair leave small cells on long wires. The flow
# holds nets to 0.75 ns; sign-off keeps to Liberty's limit.
set_max_transition 0.75 [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
# Synthesis chose its buffers before the cells had places; repair builds them anew from the placement.
# The readout's 64-bit mux of the four slices feeds the debug FIFO at the spine's foot, 1.3 mm
# away, and only timing-driven placement keeps that path short.
remove_buffers
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# Spare cells
# Clusters stand along the middle of each arm of the band, the west arm east of the log
# memories, and up the middle of the spine above and below the band, none in the crossing of
# band and spine, where the readout, command and register logic is densest. The pitch of each
# part lets every point of it lie within spare_reach of a centre. Clusters with no register in
# reach are not made.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom 0.0
set band_top    [microns [$core yMax]]
set spine_left  0.0
set spine_right [microns [$core xMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ela_slice"} continue
    set box [$inst getBBox]
    if {[$box yMin] == 0} {
        set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
    } else {
        set band_top [expr {min($band_top, [microns [$box yMin]])}]
    }
    if {[$box xMin] == 0} {
        set spine_left [expr {max($spine_left, [microns [$box xMax]])}]
    } else {
        set spine_right [expr {min($spine_right, [microns [$box xMin]])}]
    }
}
set log_right 0.0
foreach log [instances_matching $log_pattern] {
    set log_right [expr {max($log_right, [microns [[$log getBBox] xMax]])}]
}
set spare_centres {}
set band_middle  [expr {($band_bottom + $band_top) / 2}]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set band_pitch   [expr {2 * ($spare_reach - ($band_top - $band_bottom) / 2)}]
set spine_pitch  [expr {2 * ($spare_reach - ($spine_right - $spine_left) / 2)}]
set parts [list \
    w x [expr {$log_right + $log_halo}] $spine_left $band_pitch \
    e x $spine_right [microns [$core xMax]] $band_pitch \
    l y [microns [$core yMin]] $band_bottom $spine_pitch \
    u y $band_top [microns [$core yMax]] $spine_pitch]
foreach {part axis low high pitch} $parts {
    set count [expr {int(ceil(($high - $low) / $pitch))}]
    for {set k 0} {$k < $count} {incr k} {
        set along [expr {$low + ($high - $low) * (2 * $k + 1) / (2.0 * $count)}]
        if {$axis eq "x"} {
            lappend spare_centres $part$k $along $band_middle
        } else {
            lappend spare_centres $part$k $spine_middle $along
        }
    }
}
place_spare_clusters $spare_centres

# Scan chains
stitch_scan_chains $scan_chains $sync_first

# Reset and scan enable trees
# The tree places each buffer at the centre of its loads and takes a slice's load at the
# slice's centre, 600 um from its pin, so one branch ended far from the pin on a long wire.
# Each slice's scan enable pin gets a buffer of its own in the band, 10 um off the pin, which
# the tree then takes as a load where it stands.
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
set tree_nets [tree_roots RESET_B $tree_fanout]
lappend tree_nets $scan_en_net
foreach net $tree_nets {
    collapse_buffers $net
}

set die [$block getDieArea]
set band_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set offset [expr {10 * [$block getDbUnitsPerMicron]}]
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach iterm [$scan_en_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$pin_buffer getWidth] / 2}]
    set y [expr {[$pin yMin] > $band_middle ? [$pin yMin] - $offset - [$pin_buffer getHeight] : [$pin yMax] + $offset}]
    set name [[$iterm getInst] getName]_scan_en_buffer
    set buffer [odb::dbInst_create $block $pin_buffer $name]
    set branch [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $scan_en_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::report "Scan enable buffer $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

set index 0
foreach net $tree_nets {
    build_buffer_tree $net $tree_buffers $tree_fanout tree$index
    incr index
}
split_tie_nets 4

# Repair
# The registers at macro pins are free again, so that repair can size them. Every port gets a
# buffer, which sign-off asks for at each port that switches.
release_pin_registers
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0.0

# Cells on the log memories' nets
# Repair gives each tied memory pin a tie cell of its own, some 150 for each memory, and
# buffers read data. Legalization sets such cells east of the memory, outside its fence, and
# their wires then run the fence's length to the pins. A cell whose signal nets reach only one
# memory and its fence joins that fence instead. The tie cells and their nets are then held,
# since the clock stage's repair would otherwise split them out again.
set block [ord::get_db_block]
set fence_of {}
foreach log [instances_matching $log_pattern] {
    set prefix [string range [$log getName] 0 [string last . [$log getName]]]
    set group [$block findGroup [lindex [split [string trimright $prefix .] .] end]_fence]
    dict set fence_of $log $group
    foreach inst [$group getInsts] { dict set fence_of $inst $group }
}
set joined 0
set held 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isSpecial] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getBTerms]]} { dict set groups none 1 }
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                set owner [expr {[dict exists $fence_of [$other getInst]] ? [dict get $fence_of [$other getInst]] : "none"}]
                dict set groups $owner 1
            }
        }
        if {[dict size $groups] != 1 || [dict exists $groups none]} continue
        set group [dict keys $groups]
        $group addInst $inst
        dict set fence_of $inst $group
        incr joined
        set again 1
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
            }
            incr held
        }
    }
}
utl::report "Log memories: $joined cells joined to their fences, $held of them tie cells"

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_design_area
