# ---------------------------------------------------------------
# metal_eco.tcl  Logic change on spare cells, metal and vias only
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_views $macros $blocks
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_net_layers $net_layers
hold_signal_layers $signal_layers $clock_layers

set block [ord::get_db_block]
file mkdir $build/reports
global_route -start_incremental

# Start cells
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Change
# trial_cells holds {label kind pins} triples in the order in which spares are chosen, and
# trial_terms {label register term net} quadruples, one for each D pin that gains an OR. A pin
# of a spare names one of these:
#   q INST              the output of a register, taken from any net of its buffer tree
#   pin INST PIN        the signal at a pin of a placed cell, taken in the same way
#   net NAME            a new net of the change, or a flip-flop's own Q net
#   old INST PIN        the net that a placed cell's pin leaves
#   to INST PIN NAME    a new net from the spare's output to a placed cell's pin
#   clock INST PIN      for a flip-flop, the ungated tree that its clock must already be on
source $::env(ECO_CHANGE)

# Queries
# Netlist names hold brackets, which some instances carry escaped in the database.
proc find_cell {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    utl::error FLOW 120 "Spare ECO: no instance $name"
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLOW 121 "Spare ECO: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc buffer_tree_nets {root} {
    set nets [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && $out ni $nets} {
                lappend nets $out
                lappend pending $out
            }
        }
    }
    return $nets
}

# Tap of a signal near a point
# Any net of the signal's buffer tree will do that keeps within Liberty's fanout of 8 with the
# new loads, and the one whose driver lies nearest the point is taken. A net that also feeds a
# macro or a block comes last, so that the wires between the levels stay as they are.
set max_fanout 8

proc tap_with_room {net point count} {
    global max_fanout
    set best ""
    foreach candidate [buffer_tree_nets [buffer_root $net]] {
        set driver [net_driver $candidate]
        if {$driver eq ""} continue
        set loads [net_loads $candidate]
        if {[llength $loads] + [llength [$candidate getBTerms]] + $count > $max_fanout} continue
        set d [distance [centre [$driver getInst]] $point]
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] isBlock]} { incr d 1000000000 }
        }
        if {$best eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}

proc tap {net point} {
    set best [tap_with_room $net $point 1]
    if {$best eq ""} { utl::error FLOW 122 "Spare ECO: no net of [$net getName]'s tree has room for a load" }
    return $best
}

# Spares
# A spare is free while every signal input, or a flip-flop's D, is on a cluster's low tie net.
proc on_spare_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [string match spare_*_tie*_low [$net getName]]}
}

proc is_free_spare {inst kind} {
    if {$kind eq "flop"} { return [on_spare_tie [$inst findITerm D]] }
    foreach iterm [signal_inputs $inst] {
        if {![on_spare_tie $iterm]} { return 0 }
    }
    return 1
}

proc spare_master_pattern {kind} {
    expr {$kind eq "flop" ? "sg13g2_sdfrbpq_*" : "sg13g2_${kind}_*"}
}

proc spare_cluster {inst} {
    regexp {^spare_([^_]+)_} [$inst getName] -> cluster
    return $cluster
}

# Gate groups are named by their grid point (g6x1), clusters otherwise
proc spare_tier {inst} {
    expr {[regexp {^g\d+x\d+$} [spare_cluster $inst]] ? "group" : "cluster"}
}

# Root of a clock net through buffers and inverters, and whether it arrives inverted
proc clock_tree_root {net} {
    set inversions 0
    while {[set driver [net_driver $net]] ne ""} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $net [expr {$inversions % 2}]
}

# A flip-flop stays on its own clock leaf, so it must hang on the same ungated tree as the
# reference pin, with the same edge.
proc clock_root {reference} {
    lassign $reference inst_name pin
    set root [clock_tree_root [pin_net [find_cell $inst_name] $pin]]
    lassign $root net inverted
    if {![llength [$net getBTerms]] || $inverted} {
        utl::error FLOW 123 "Spare ECO: the clock of $inst_name/$pin is not a clock port's ungated tree"
    }
    return $root
}

proc nearest_spare {kind point pins tiers} {
    global taken
    set root ""
    if {[dict exists $pins CLK]} { set root [clock_root [lrange [dict get $pins CLK] 1 end]] }
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || $inst in $taken} continue
        if {![string match [spare_master_pattern $kind] [[$inst getMaster] getName]]} continue
        if {[spare_tier $inst] ni $tiers || ![is_free_spare $inst $kind]} continue
        if {$root ne "" && [clock_tree_root [pin_net $inst CLK]] ne $root} continue
        set d [distance [centre $inst] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} { utl::error FLOW 124 "Spare ECO: no free spare of kind $kind is left in a [join $tiers { or }]" }
    return $best
}

# Cell list
# Each D pin that gains a term becomes an or2 with the old D net on A and the term on B.
foreach {label register term net_name} $trial_terms {
    lappend trial_cells $label or2 [list A [list old $register D] B [list net $term] X [list to $register D $net_name]]
}

set net_cells [dict create]
foreach {label kind pins} $trial_cells {
    dict for {pin reference} $pins {
        if {[lindex $reference 0] eq "net"} { dict lappend net_cells [lindex $reference 1] $label }
    }
}

# Choice of spares
# New logic takes the free cluster spare of its kind nearest the mean of the pins it connects:
# the registers and cells that it names and the spares already chosen on its new nets. The gate
# groups are kept for gates in front of a D input.
#
# A gate in front of a D input lengthens the old net, which may carry the register's worst path,
# so it is taken nearest the old net's driver and the register alone, most often from the gate
# group beside them. Its new term comes from a cluster anyway.
set chosen [dict create]
set spare_distance [dict create]
set taken {}
set old_nets [dict create]
foreach {label kind pins} $trial_cells {
    set points {}
    set front_points {}
    dict for {pin reference} $pins {
        set name [lindex $reference 1]
        switch [lindex $reference 0] {
            q - pin { lappend points [centre [find_cell $name]] }
            old - to { lappend front_points [centre [find_cell $name]] }
            net {
                foreach other [dict get $net_cells $name] {
                    if {[dict exists $chosen $other]} { lappend points [centre [dict get $chosen $other]] }
                }
            }
            clock {}
            default { utl::error FLOW 125 "Spare ECO: $label/$pin has an unknown reference $reference" }
        }
        if {[lindex $reference 0] eq "old" && ![dict exists $old_nets [lrange $reference 1 2]]} {
            set old [pin_net [find_cell $name] [lindex $reference 2]]
            dict set old_nets [lrange $reference 1 2] $old
            set driver [net_driver $old]
            if {$driver ne ""} { lappend front_points [centre [$driver getInst]] }
        }
    }
    if {[llength $front_points]} {
        set points [lsort -unique $front_points]
        set tiers {group cluster}
    } else {
        set tiers {cluster}
    }
    if {![llength $points]} { utl::error FLOW 126 "Spare ECO: $label connects nothing that is placed" }
    set point [mean_point $points]
    set spare [nearest_spare $kind $point $pins $tiers]
    dict set chosen $label $spare
    dict set spare_distance $label [distance [centre $spare] $point]
    lappend taken $spare
    utl::report [format "Spare ECO: %-26s %-5s %-22s %-7s %-6s %8.1f um from its pins" $label $kind \
        [$spare getName] [spare_tier $spare] [spare_cluster $spare] [microns [dict get $spare_distance $label]]]

    if {$kind ne "flop"} {
        foreach iterm [signal_inputs $spare] {
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $pins $pin]} { utl::error FLOW 127 "Spare ECO: $label leaves input $pin of [$spare getName] on its tie" }
        }
    }
}

# Pin joined to a net
# Reset, scan enable and spare nets are held dont_touch against repair, and so are the spare
# gates. The marks are lifted for the one connection and set again.
set touched [dict create]
set changes {}

proc join_net {iterm net} {
    global touched changes
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old eq $net} return
    set held [list $net [$net isDoNotTouch] $inst [$inst isDoNotTouch]]
    if {$old ne "NULL"} { lappend held $old [$old isDoNotTouch] }
    foreach {object mark} $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    foreach {object mark} $held { $object setDoNotTouch $mark }
    dict set touched [$net getName] $net
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    lappend changes [list [$inst getName] [[$iterm getMTerm] getName] $from [$net getName]]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { utl::error FLOW 131 "Spare ECO: a net $name exists already" }
    return $net
}

# Outputs
# A spare's open output gets a new net. A flip-flop's Q is already a scan link, which keeps its
# name and takes the new loads.
set trial_nets [dict create]
foreach {label kind pins} $trial_cells {
    set spare [dict get $chosen $label]
    dict for {pin reference} $pins {
        set iterm [$spare findITerm $pin]
        if {![$iterm isOutputSignal]} continue
        switch [lindex $reference 0] {
            net {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [new_net [lindex $reference 1]]
                    join_net $iterm $net
                } else {
                    dict set touched [$net getName] $net
                }
                dict set trial_nets [lindex $reference 1] $net
            }
            to {
                lassign $reference - inst_name pin_name net_name
                set net [new_net $net_name]
                join_net $iterm $net
                join_net [[find_cell $inst_name] findITerm $pin_name] $net
            }
            default { utl::error FLOW 128 "Spare ECO: output $label/$pin must name a new net or a placed pin" }
        }
    }
}

# Taps over a long way
# A signal tapped straight into a cluster gate 450 um away carries the whole new wire on its own
# paths, about 0.5 ns on a drive-1 output, more than many registers have to spare. A tap that
# runs further than tap_reach is therefore taken through a buffer beside the tapped net's
# driver: a free group gate with the pins of tap_buffer_pins on the signal and any other input
# left tied low. An and2 needs room for two loads on the tapped net. A signal gets one such
# buffer, whichever spares it feeds.
set tap_reach       [dbu 250.0]
set tap_buffer_pins {or2 A mux2 A0 and2 {A B}}
set tap_buffers     [dict create]
set tap_cells       {}

proc spare_kind {inst} {
    regsub {^sg13g2_(.*)_\d+$} [[$inst getMaster] getName] {\1}
}

proc tap_buffer_candidates {point} {
    global taken tap_buffer_pins
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || $inst in $taken || [spare_tier $inst] ne "group"} continue
        set kind [spare_kind $inst]
        if {![dict exists $tap_buffer_pins $kind] || ![is_free_spare $inst $kind]} continue
        lappend found [list [distance [centre $inst] $point] $inst]
    }
    lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

proc far_tap {signal here} {
    global tap_reach tap_buffer_pins tap_buffers tap_cells taken
    set net [tap $signal $here]
    set source [centre [[net_driver $net] getInst]]
    if {[distance $source $here] <= $tap_reach} { return $net }

    set root [[buffer_root $signal] getName]
    if {[dict exists $tap_buffers $root]} { return [dict get $tap_buffers $root] }
    set buffer ""
    foreach candidate [tap_buffer_candidates $source] {
        set pins [dict get $tap_buffer_pins [spare_kind $candidate]]
        set input [tap_with_room $signal [centre $candidate] [llength $pins]]
        if {$input ne ""} {
            set buffer $candidate
            break
        }
    }
    if {$buffer eq ""} { utl::error FLOW 132 "Spare ECO: no free group gate can buffer the tap of $root" }

    lappend taken $buffer
    foreach pin $pins { join_net [$buffer findITerm $pin] $input }
    set label tap_[llength $tap_cells]
    set output [new_net $label]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { join_net $iterm $output }
    }
    set kind [spare_kind $buffer]
    lappend tap_cells [list $label $kind $buffer [distance [centre $buffer] $source] $root]
    utl::report [format "Spare ECO: tap of %-30s through %-22s %-6s %8.1f um from its driver" \
        $root [$buffer getName] [spare_cluster $buffer] [microns [distance [centre $buffer] $source]]]
    dict set tap_buffers $root $output
    return $output
}

# Inputs
# A reset pin already on the reference's reset tree stays where it is. The clock is never moved.
# Only the gates' inputs take a buffered tap.
foreach {label kind pins} $trial_cells {
    set spare [dict get $chosen $label]
    set here [centre $spare]
    set tap_proc [expr {$kind eq "flop" ? "tap" : "far_tap"}]
    dict for {pin reference} $pins {
        set iterm [$spare findITerm $pin]
        if {[$iterm isOutputSignal]} continue
        lassign $reference type name pin_name
        switch $type {
            net   { join_net $iterm [dict get $trial_nets $name] }
            old   { join_net $iterm [dict get $old_nets [list $name $pin_name]] }
            q     { join_net $iterm [$tap_proc [pin_net [find_cell $name] Q] $here] }
            pin {
                set signal [pin_net [find_cell $name] $pin_name]
                set current [$iterm getNet]
                if {$current ne "NULL" && ![string match spare_*_tie* [$current getName]]
                        && [buffer_root $current] eq [buffer_root $signal]} continue
                join_net $iterm [$tap_proc $signal $here]
            }
            clock {}
        }
    }
}
hold_signal_layers $signal_layers $clock_layers

# Nets routed again
# Every net whose pins changed loses its wires: the new nets, the nets tapped, the nets that a
# placed pin left, and the tie nets that the spares left, which keep their tie cells.
proc wire_length {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}

set length_before [dict create]
dict for {name net} $touched {
    dict set length_before $name [wire_length $net]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::report "Spare ECO: [dict size $chosen] spares used, [llength $changes] pins joined, [dict size $touched] nets to route"

route_globally -end_incremental
route_in_detail $first_nets -output_drc $build/reports/5_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
if {[detailed_route_num_drvs] > 0} {
    utl::report "Router violations after the first call: [detailed_route_num_drvs]"
    route_in_detail $first_nets -output_drc $build/reports/5_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
utl::report "Router violations: [detailed_route_num_drvs]"
mend_routes

# Start cells kept
# Any cell added, removed, moved, turned or resized, a diode or a fill cell too, fails the stage.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name]} {
        lappend changed "added $name"
    } elseif {[dict get $start_cells $name] ne $now} {
        lappend changed "changed $name"
    }
}
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} { lappend changed "removed $name" }
}
foreach line $changed { utl::warn FLOW 129 "Spare ECO: start cell $line" }
utl::report "Spare ECO: [llength $changed] start cells changed of [dict size $start_cells]"

# Record
set record [open $build/reports/spare_eco.txt w]
puts $record [format "%-44s %-6s %-24s %-8s %-7s %s" Cell Kind Spare Tier Name "Distance (um)"]
foreach {label kind pins} $trial_cells {
    set spare [dict get $chosen $label]
    puts $record [format "%-44s %-6s %-24s %-8s %-7s %.1f" $label $kind [$spare getName] [spare_tier $spare] \
        [spare_cluster $spare] [microns [dict get $spare_distance $label]]]
}
foreach cell $tap_cells {
    lassign $cell label kind spare distance root
    puts $record [format "%-44s %-6s %-24s %-8s %-7s %.1f" "$label ($root)" $kind [$spare getName] \
        [spare_tier $spare] [spare_cluster $spare] [microns $distance]]
}
puts $record ""
puts $record [format "%-24s %-8s %-40s %s" Instance Pin From To]
foreach change $changes { puts $record [format "%-24s %-8s %-40s %s" {*}$change] }
puts $record ""
puts $record [format "%-40s %12s %12s" Net "Before (um)" "After (um)"]
set total_before 0
set total_after 0
foreach name [lsort [dict keys $touched]] {
    set before [dict get $length_before $name]
    set after [wire_length [dict get $touched $name]]
    incr total_before $before
    incr total_after $after
    puts $record [format "%-40s %12.2f %12.2f" $name [microns $before] [microns $after]]
}
puts $record [format "%-40s %12.2f %12.2f" Total [microns $total_before] [microns $total_after]]
close $record
utl::report [format "Spare ECO: touched nets %.2f um before, %.2f um after" [microns $total_before] [microns $total_after]]

set record [open $build/spare_cells.txt w]
foreach {label kind pins} $trial_cells { puts $record "$label $kind [[dict get $chosen $label] getName]" }
foreach cell $tap_cells { puts $record "[lindex $cell 0] [lindex $cell 1] [[lindex $cell 2] getName]" }
close $record

if {[llength $changed]} {
    write_db $build/5_eco_rejected.odb
    utl::error FLOW 130 "Spare ECO: [llength $changed] start cells changed, so the change is not metal only"
}
save_stage 5_eco
