# ---------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching by location
# ---------------------------------------------------------------

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Swap
# odb cannot swap to a master with more pins, so each flop is rebuilt under its own name with
# the scan twin, and its nets are joined again.
proc swap_scan_flops {scan_enable} {
    global scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master]} continue
        set name [$inst getName]
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} { lappend links [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
        foreach {pin net} $links { [$twin findITerm $pin] connect $net }
        [$twin findITerm SCE] connect $enable_net
        incr swapped
    }
    utl::report "Swapped $swapped flops for scan flops"
    return $swapped
}

# Clock of a flop
# Follows the clock pin back through buffers, inverters and clock gates to a port. The answer is
# {port inverted}, where inverted counts the inverters on the way modulo 2.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $inverted] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return [list "" $inverted] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        switch -glob $master {
            sg13g2_inv_*    { set inverted [expr {!$inverted}]; set input A }
            sg13g2_buf_*    { set input A }
            sg13g2_slgcp_*  { set input CLK }
            sg13g2_lgcp_*   { set input CLK }
            default         { return [list "" $inverted] }
        }
        set net [[$cell findITerm $input] getNet]
    }
    return [list "" $inverted]
}

# Serpentine order
# Flops are sorted in horizontal bands, left to right and right to left in turn, so that each
# chain link stays short after global placement. With across x the bands stand upright and are
# walked up and down instead.
proc sort_serpentine {insts band {across y}} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {$across eq "x"} { lassign [list $y $x] x y }
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap item $keyed { lindex $item 2 }
}

# Stitch
# chains: {clock_port ..} one entry a chain, in the order of the free scan port bits. A free
# scan_in bit drives nothing yet, and a free scan_out bit is tied or open. Flops of each clock
# are cut into that clock's chains in serpentine order. Inside a chain the falling-edge flops
# come first, so that no rising-edge flop feeds a falling-edge one. A chain never ends on a
# synchronizer's first stage (sync_first, a name pattern) or on a flop that drives a port.
proc stitch_scan_chains {chains sync_first {band_um 40} {across y}} {
    set block [ord::get_db_block]
    set band [dbu $band_um]

    set free_in {}
    set free_out {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> way bit]} continue
        set net [$bterm getNet]
        if {$way eq "in"} {
            if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend free_in [list $bit $bterm] }
        } else {
            if {$net eq "NULL" || [tie_driver $net] ne ""} { lappend free_out [list $bit $bterm] }
        }
    }
    set free_in  [lmap item [lsort -integer -index 0 $free_in]  { lindex $item 1 }]
    set free_out [lmap item [lsort -integer -index 0 $free_out] { lindex $item 1 }]
    if {[llength $free_in] != [llength $chains] || [llength $free_out] != [llength $chains]} {
        utl::error FLW 10 "[llength $chains] chains asked for, [llength $free_in] free scan inputs and [llength $free_out] free scan outputs found"
    }

    # Flops by clock and edge
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [clock_source $inst] port inverted
        if {$port eq ""} { utl::error FLW 11 "no clock port found for [$inst getName]" }
        dict lappend flops $port [list $inst $inverted]
    }

    set report {}
    foreach clock [lsort -unique $chains] {
        set members [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
        set ordered [sort_serpentine [lmap item $members { lindex $item 0 }] $band $across]
        set falling {}
        foreach item $members { if {[lindex $item 1]} { dict set falling [lindex $item 0] 1 } }
        set indexes [lsearch -all $chains $clock]
        set count [llength $indexes]
        set total [llength $ordered]
        for {set k 0} {$k < $count} {incr k} {
            set first [expr {$k * $total / $count}]
            set last  [expr {($k + 1) * $total / $count - 1}]
            set part [lrange $ordered $first $last]
            set head {}
            set tail {}
            foreach inst $part {
                if {[dict exists $falling $inst]} { lappend head $inst } else { lappend tail $inst }
            }
            if {[llength $tail]} {
                set chain [concat $head [fit_tail $tail $sync_first]]
            } else {
                set chain [fit_tail $head $sync_first]
            }
            set index [lindex $indexes $k]
            connect_chain $chain [lindex $free_in $index] [lindex $free_out $index]
            lappend report [list [[lindex $free_in $index] getName] $clock [llength $head] [llength $chain]]
        }
    }
    foreach line $report {
        lassign $line port clock falling length
        utl::report [format "Chain %-12s %-8s %6d flops, %4d on the falling edge" $port $clock $length $falling]
    }
    return $report
}

# The last flop that may end a chain is moved to its end.
proc fit_tail {flops sync_first} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $flops $index]
        set q [[$inst findITerm Q] getNet]
        if {[string match $sync_first [$inst getName]]} continue
        if {$q ne "NULL" && [llength [$q getBTerms]]} continue
        return [concat [lreplace $flops $index $index] [list $inst]]
    }
    utl::error FLW 13 "no flop can end a chain"
}

proc connect_chain {chain scan_in scan_out} {
    set block [ord::get_db_block]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $previous
        }
    }

    # The last flop drives the scan output in place of its tie cell, and the cells that only
    # served the output go.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_idle_drivers $old
        # A tie net that still has loads keeps the port's name, and a written netlist would
        # then join it to the port again, tie cell and all.
        if {[$old getName] eq [$scan_out getName]} {
            $old rename "[string map {[ _ ] {}} [$scan_out getName]]_tie"
        }
    }
    if {[llength [$previous getBTerms]]} {
        utl::error FLW 12 "last flop of chain [$scan_in getName] already drives a port"
    }
    $scan_out connect $previous
}

# Tie cell behind a net, also through buffers that serve nothing else
proc tie_driver {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return $driver }
        if {![string match sg13g2_buf_* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc remove_idle_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} return
        set next "NULL"
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} { set next [[$driver findITerm A] getNet] }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}
