# ---------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ---------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/$level/setup.tcl

read_views typ $macros $blocks
read_def $::env(DEF)
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape xMin] <= [$die xMin]} { return west }
            if {[$shape xMax] >= [$die xMax]} { return east }
            if {[$shape yMin] <= [$die yMin]} { return south }
            if {[$shape yMax] >= [$die yMax]} { return north }
        }
    }
    return none
}

proc pin_centre {bterm} {
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

proc pin_layers {bterm} {
    lsort -unique [lmap shape [[lindex [$bterm getBPins] 0] getBoxes] { [$shape getTechLayer] getName }]
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}

# Pins of a group on one edge, within a span along it
proc check_pin_group {name pattern edge from to} {
    set bad {}
    set count 0
    foreach bterm [ports_matching $pattern] {
        incr count
        lassign [pin_centre $bterm] x y
        set along [expr {$edge in {north south} ? $x : $y}]
        if {[edge_of $bterm] ne $edge || $along < $from || $along > $to} { lappend bad [$bterm getName] }
    }
    verdict "pins $name" [expr {$count > 0 && ![llength $bad]}] \
        "[expr {$count - [llength $bad]}] of $count on the $edge edge between [format %.1f $from] and [format %.1f $to] um[expr {[llength $bad] ? ", off: [lrange $bad 0 4]" : ""}]"
}

# Signal pins on allowed layers
proc check_pin_layers {allowed} {
    set bad {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach layer [pin_layers $bterm] {
            if {$layer ni $allowed} { lappend bad "[$bterm getName]:$layer" }
        }
    }
    verdict "pin layers" [expr {![llength $bad]}] "signal pins on $allowed[expr {[llength $bad] ? ", off: [lrange $bad 0 4]" : ""}]"
}

# Standard cells clear of macro halos
proc check_halos {macros halo} {
    set intruders {}
    set margin [dbu [expr {$halo - 0.01}]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
                [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
                lappend intruders [$inst getName]
            }
        }
    }
    verdict "halos" [expr {![llength $intruders]}] \
        "[llength $macros] macros with $halo um kept clear[expr {[llength $intruders] ? ", inside: [lrange $intruders 0 3]" : ""}]"
}

# Scan chains
# Each chain is followed back from its scan output through the SCD pins, and the buffers and
# inverters that repair put on the way, to a scan input. It must keep to one clock, put its
# falling-edge flops ahead of the rising-edge ones and not end on a synchronizer's first
# stage. Every scan flop must be on a chain.
proc check_chains {wanted sync_first} {
    set block [ord::get_db_block]
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops }
    }
    set found {}
    set on_chains 0
    foreach bterm [ports_matching {^scan_out\[\d+\]$}] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set links {}
        set head ""
        for {set guard 0} {$guard < 100000} {incr guard} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} {
                foreach port [$net getBTerms] {
                    if {[string match scan_in* [$port getName]]} { set head [$port getName] }
                }
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set net [[$inst findITerm A] getNet]
                continue
            }
            if {![string match sg13g2_sdf* $master] || [[$driver getMTerm] getName] ne "Q"} break
            lappend links $inst
            set net [[$inst findITerm SCD] getNet]
            if {$net eq "NULL"} break
        }
        if {$head eq ""} continue
        set clocks {}
        set order ok
        set seen_rising 0
        foreach inst [lreverse $links] {
            lassign [clock_source $inst] port inverted
            dict set clocks $port 1
            if {!$inverted} { set seen_rising 1 } elseif {$seen_rising} { set order "falling after rising" }
        }
        set tail [lindex $links 0]
        set problems {}
        if {[dict size $clocks] != 1} { lappend problems "clocks [dict keys $clocks]" }
        if {$order ne "ok"} { lappend problems $order }
        if {[string match $sync_first [$tail getName]]} { lappend problems "ends on [$tail getName]" }
        verdict "chain $head" [expr {![llength $problems]}] \
            "[llength $links] flops on [dict keys $clocks] to [$bterm getName][expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
        lappend found [lindex [dict keys $clocks] 0]
        incr on_chains [llength $links]
    }
    verdict "chain count" [expr {[lsort $found] eq [lsort $wanted]}] "found [llength $found] chains on [lsort $found], wanted [lsort $wanted]"
    verdict "chain coverage" [expr {$on_chains == $flops}] "$on_chains of $flops scan flops on chains"
}

# Utilization
# Standard cells over the core less macros and their halos.
proc utilization {halo} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set width [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        if {[$master isBlock]} {
            set free [expr {$free - ($width + 2 * $halo) * ($height + 2 * $halo)}]
        } else {
            set cells [expr {$cells + $width * $height}]
        }
    }
    expr {$cells / $free}
}

source scripts/check_floorplan_$level.tcl

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
