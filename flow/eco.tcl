# ---------------------------------------------------------------
# eco.tcl  Timing repair on the routed layout
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_views $macros $blocks
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_net_layers $net_layers
hold_signal_layers $signal_layers $clock_layers
set_max_transition 0.75 [current_design]

# Extracted timing
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_route_$corner.spef
}
report_corner_slacks

# Cells before repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Margins are small, since the wires are now extracted as sign-off extracts them.
set eco_setup_margin 0.05
set eco_hold_margin  0.05

# Setup first, then hold. The fillers come out so that new and resized cells find room, and go
# back in after.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Heads of the scan chains
# The flow's constraints time the scan inputs in functional mode alone, where they carry a bound
# and no hold check. A level that names a delay cell gets one ahead of each chain head that a
# scan input reaches through its port buffers, since the head can be a gated register with a
# late clock.
if {[info exists scan_head_delay]} {
    set delayed 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
        set head ""
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set head $net
                } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm X] getNet]
                }
            }
        }
        if {$head eq ""} continue
        set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $scan_head_delay -net [$head getName] \
            -buffer_name scan_in_${bit}_delay -net_name scan_in_${bit}_delayed]]
        $cell setDoNotTouch 1
        incr delayed
    }
    utl::report "ECO: $delayed scan inputs behind $scan_head_delay"
}
# Antennas that the router leaves
# The router's own repair passes over nets that the flow built itself, such as the tie cells'
# copies at the log memories' BIST pins (runs T37 and T38). Each pin that check_antennas finds
# over its ratio gets a diode beside it, and the diode's net is routed again below with the
# other touched nets.
check_antennas -report_file $build/reports/5_eco_antenna.rpt
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set report [open $build/reports/5_eco_antenna.rpt]
set pin ""
while {[gets $report line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
        set pin [list $inst_name $pin_name]
        continue
    }
    if {$pin eq "" || ![string match *VIOLATED* $line]} continue
    lassign $pin inst_name pin_name
    set pin ""
    set iterm [[$block findInst [string map {\\ {}} $inst_name]] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { utl::error FLW 38 "no place for a diode at $inst_name/$pin_name" }
    place_diode $diode_master [$iterm getNet] $x $y "eco_diode_$diodes"
    incr diodes
}
close $report
utl::report "ECO: $diodes diodes at pins over their antenna ratio"

detailed_placement
check_placement -verbose

# Rewiring
# Every net on a cell that is new, resized or moved loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}

# Nets that the wiring check faults (a loop or a dead end the router left) are routed again too.
foreach fault [wiring_faults $build/reports/5_eco_wiring.rpt] {
    set name [lindex $fault 1]
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}

# The detailed router may take a signal net up to the clock's top layer. Such nets are routed
# again, held to the signal layers.
set signal_top [lindex [split $signal_layers -] end]
set order [lmap layer [[ord::get_db_tech] getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
set shape [odb::dbShape]
set raised 0
set raised_names {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[lsearch $order [[$shape getTechLayer] getName]] > [lsearch $order $signal_top]} {
            dict set touched [$net getName] $net
            lappend raised_names [$net getName]
            incr raised
            break
        }
    }
}
utl::report "ECO: $raised signal nets above $signal_top"
if {$raised} {
    hold_net_layers [get_nets $raised_names] $signal_layers
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::report "ECO: [dict size $touched] nets to route again"
route_globally -end_incremental
filler_placement $fill_cells
global_connect
if {[dict size $touched]} {
    route_in_detail $first_nets -output_drc $build/reports/5_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    utl::report "Router violations: [detailed_route_num_drvs]"
} else {
    utl::report "ECO: no change, the route stage's wires stand"
}

# Rings through pin shapes
# The router can lead a net across its own pin on the pin's layer: from an access via that
# stands a few nm out of the pin shape across the pin to the next load (run S26), between two
# access vias on one pin (run S33), or down onto a slice pin and back through a via beside it
# (run T31). Each closes a ring through the pin. Such a net loses its wires and is routed again
# alone, held to the signal layers above the ring's layer, with vias on that layer kept inside
# their pins, so that it enters the pin once and branches above it. With the vias kept inside
# alone, the rings of S33 and T31 came back. A ring on the top signal layer gets the vias' rule
# alone.
set ringed {}
foreach fault [wiring_faults $build/reports/5_eco_rings.rpt] {
    lassign $fault kind name layer
    if {$kind eq "Loop" && ![dict exists $ringed $name]} { dict set ringed $name $layer }
}
utl::report "ECO: [dict size $ringed] nets with a ring of wire through a pin"
set ring_layers [lsort -unique [dict values $ringed]]
foreach layer $ring_layers {
    set names [dict keys [dict filter $ringed value $layer]]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set next [expr {[lsearch $order $layer] + 1}]
    if {$next <= [lsearch $order $signal_top]} {
        set above [lindex $order $next]-$signal_top
        hold_net_layers [get_nets $names] $above
    } else {
        set above $signal_layers
    }
    utl::report "ECO: [join $names { }] routed again on $above with vias inside $layer pins"
    detailed_route -output_drc $build/reports/5_eco_rings_drc.rpt -droute_time_limit $route_time_limit -verbose 1 \
        -via_in_pin_bottom_layer $layer -via_in_pin_top_layer $layer
    utl::report "Router violations: [detailed_route_num_drvs]"
}
if {[llength $ring_layers]} {
    set left [llength [lsearch -all -index 0 [wiring_faults $build/reports/5_eco_rings_after.rpt] Loop]]
    utl::report "ECO: $left rings of wire left"
}

# Markers and rings that are left
mend_routes

save_stage 5_eco
