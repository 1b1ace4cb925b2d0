# ---------------------------------------------------------------
# spares.tcl  Spare cell clusters, placed and tied
# ---------------------------------------------------------------

# Spare settings of the level (setup.tcl):
#   spare_reach           um, Manhattan, from a cluster's centre to the registers it serves
#   spare_flops           flip-flops of each clock domain whose registers a cluster serves
#   spare_logic           {master count ..} of combinational spares in every cluster
#   spare_tie_fanout      tied pins on one tie cell
#   spare_data_registers  name patterns of data path registers, which no cluster needs to reach
set spare_flop_master sg13g2_sdfrbpq_1
set spare_tie_master  sg13g2_tielo
set spare_high_master sg13g2_tiehi

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Served registers
# Every scan register that is neither a spare nor on the data path, as {inst port x y}, where
# port is the clock port behind its clock pin.
proc spare_served_registers {} {
    global spare_data_registers
    set served {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string match spare_* $name]} continue
        set data 0
        foreach pattern $spare_data_registers {
            if {[string match $pattern $name]} { set data 1; break }
        }
        if {$data} continue
        set port [lindex [clock_source $inst] 0]
        if {$port eq ""} continue
        lappend served [list $inst $port {*}[inst_centre $inst]]
    }
    return $served
}

# Resets
# A spare flop is reset as most registers within reach on its clock are: on their reset net,
# above any tree buffers, or tied off where they have none (the SRAM wrappers' registers in the
# slice's strips), so that no reset tree grows toward a cluster for a spare alone. Returns the
# root net, or "" for a tie.
proc spare_reset {served port cx cy} {
    global spare_reach
    set count {}
    foreach item $served {
        lassign $item inst clock x y
        if {$clock ne $port || abs($x - $cx) + abs($y - $cy) > $spare_reach} continue
        set net [[$inst findITerm RESET_B] getNet]
        if {$net eq "NULL"} continue
        set net [buffer_root $net]
        dict incr count [expr {[tie_driver $net] ne "" ? "" : [$net getName]}]
    }
    set best ""
    set most 0
    dict for {name loads} $count {
        if {$loads > $most} {
            set best $name
            set most $loads
        }
    }
    return $best
}

# Free sites
# Rows by their lower edge, each with its segments and the spans that fixed cells, fences and
# blockages take. Movable cells count only with every set: otherwise the next legalization
# moves them aside, so that a cluster stays compact.
proc spare_site_map {{every 0}} {
    set block [ord::get_db_block]
    set rows {}
    set taken {}
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        dict lappend rows $y [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
        dict set taken $y {}
        set row_height [$box dy]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set spans {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED} || (!$every && $status ni {FIRM LOCKED FIXED COVER})} continue
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach span $spans {
        lassign $span x0 y0 x1 y1
        set first [expr {max(0, [lsearch -integer -sorted -bisect $row_ys $y0] - 1)}]
        foreach y [lrange $row_ys $first end] {
            if {$y + $row_height <= $y0} continue
            if {$y >= $y1} break
            dict lappend taken $y [list $x0 $x1]
        }
    }
    return [dict create rows $rows taken $taken height $row_height]
}

# The free site nearest a point for a cell of width dbu, taken from the map. Returns
# {x y orient}, or an empty list when no row within range um of the point has room.
proc take_spare_site {map_name width cx cy {range 80.0}} {
    upvar $map_name map
    set height [dict get $map height]
    set reach [dbu $range]
    set best {}
    set best_cost 0
    dict for {y segments} [dict get $map rows] {
        set dy [expr {abs($y + $height / 2 - $cy)}]
        if {$dy > $reach} continue
        set taken [lsort -integer -index 0 [dict get $map taken $y]]
        foreach segment $segments {
            lassign $segment x0 x1 orient site
            set edge $x0
            foreach span [concat $taken [list [list $x1 $x1]]] {
                lassign $span s0 s1
                set gap_end [expr {min($s0, $x1)}]
                if {$gap_end - $edge >= $width} {
                    set x [expr {$cx - $width / 2}]
                    set x [expr {max($edge, min($x, $gap_end - $width))}]
                    set x [expr {$x0 + int(ceil(double($x - $x0) / $site)) * $site}]
                    if {$x + $width > $gap_end} { set x [expr {$x - $site}] }
                    if {$x >= $edge && $x + $width <= $gap_end} {
                        set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
                        if {$best eq "" || $cost < $best_cost} {
                            set best [list $x $y $orient]
                            set best_cost $cost
                        }
                    }
                }
                set edge [expr {max($edge, $s1)}]
                if {$edge >= $x1} break
            }
        }
    }
    if {$best ne ""} {
        lassign $best x y
        set taken [dict get $map taken]
        dict lappend taken $y [list $x [expr {$x + $width}]]
        dict set map taken $taken
    }
    return $best
}

proc place_spare {map_name inst cx cy} {
    upvar $map_name map
    set site [take_spare_site map [[$inst getMaster] getWidth] [dbu $cx] [dbu $cy]]
    if {$site eq ""} { utl::error FLW 60 "no free site for [$inst getName] near $cx $cy" }
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# Clusters
# centres: {name x y ..} in um. A cluster is made only where registers that it serves lie
# within spare_reach. It holds spare_flops flip-flops for each clock domain among those
# registers and the combinational mix. Flip-flops take the domain's clock port net, ahead of
# any clock gate, so that the tree puts them on an ungated leaf. D is tied low and the scan pins
# wait for the chains. Every input of a combinational spare is tied low and its
# output is left open. Spares are LOCKED on free sites nearest the centre, so that neither
# legalization nor the release of the pin registers moves them, and the combinational ones and
# every tie cell and tie net are held against repair.
proc place_spare_clusters {centres} {
    global spare_reach spare_flops spare_logic spare_tie_fanout spare_flop_master spare_tie_master spare_high_master
    set block [ord::get_db_block]
    set db [ord::get_db]
    set served [spare_served_registers]
    set scan_net [[$block findBTerm scan_en] getNet]
    set tie_master [$db findMaster $spare_tie_master]
    set high_master [$db findMaster $spare_high_master]
    set map [spare_site_map]
    set made 0
    foreach {cluster cx cy} $centres {
        set domains {}
        foreach item $served {
            lassign $item inst port x y
            if {abs($x - $cx) + abs($y - $cy) <= $spare_reach} { dict incr domains $port }
        }
        if {![dict size $domains]} {
            utl::report [format "Spare cluster %-4s at %7.1f %7.1f: no register within %.0f um, none made" \
                $cluster $cx $cy $spare_reach]
            continue
        }

        # Cells
        set tied {}
        set held {}
        set flops {}
        foreach port [lsort [dict keys $domains]] {
            set reset [spare_reset $served $port $cx $cy]
            for {set k 0} {$k < $spare_flops} {incr k} {
                set name spare_${cluster}_flop[llength $flops]
                set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] $name]
                place_spare map $flop $cx $cy
                [$flop findITerm CLK] connect [[$block findBTerm $port] getNet]
                if {$reset eq ""} {
                    lappend held [$flop findITerm RESET_B]
                } else {
                    [$flop findITerm RESET_B] connect [$block findNet $reset]
                }
                [$flop findITerm SCE] connect $scan_net
                lappend tied [$flop findITerm D]
                lappend flops $flop
            }
        }
        set gates {}
        foreach {master_name count} $spare_logic {
            set master [$db findMaster $master_name]
            set kind [regsub {^sg13g2_(.*)_\d+$} $master_name {\1}]
            for {set k 0} {$k < $count} {incr k} {
                set gate [odb::dbInst_create $block $master spare_${cluster}_${kind}_$k]
                place_spare map $gate $cx $cy
                foreach iterm [$gate getITerms] {
                    if {[$iterm isInputSignal]} { lappend tied $iterm }
                }
                lappend gates $gate
            }
        }

        # Ties
        set ties 0
        foreach {master pin level pins} [list $tie_master L_LO low $tied $high_master L_HI high $held] {
            for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
                set tie [odb::dbInst_create $block $master spare_${cluster}_tie$ties]
                place_spare map $tie $cx $cy
                set net [odb::dbNet_create $block spare_${cluster}_tie${ties}_$level]
                [$tie findITerm $pin] connect $net
                foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
                $tie setDoNotTouch 1
                $net setDoNotTouch 1
                incr ties
            }
        }
        foreach gate $gates { $gate setDoNotTouch 1 }
        utl::report [format "Spare cluster %-4s at %7.1f %7.1f: %d flops on %s, %d gates, %d tie cells" \
            $cluster $cx $cy [llength $flops] [join [lsort [dict keys $domains]] ,] [llength $gates] $ties]
        incr made
    }
    utl::report "Spare clusters: $made made"
    return $made
}

# Groups
# Small groups of gates on a grid of pitch spare_group_pitch over the core, each made where a
# served register lies within spare_group_reach of its point, so that a gate put in front of a
# register's D input detours the old net by little. Where the level sets spare_group_slack, only
# registers with less setup slack than that count, taken 0.5 ns higher on the placement's wire
# estimate. They are placed on free sites after the clock tree and its repair, beside the legal
# cells, and held like the clusters' gates.
proc slack_limited {served limit} {
    estimate_parasitics -placement
    set kept {}
    foreach item $served {
        set pin [sta::find_pin "[[lindex $item 0] getName]/D"]
        if {$pin eq "NULL" || $pin eq ""} { lappend kept $item; continue }
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack < $limit} { lappend kept $item }
    }
    return $kept
}

proc place_spare_groups {} {
    global spare_group_pitch spare_group_reach spare_group_logic spare_tie_fanout spare_tie_master spare_group_slack
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set served [spare_served_registers]
    if {[info exists spare_group_slack]} {
        set served [slack_limited $served [expr {$spare_group_slack + 0.5}]]
        utl::report "Spare groups: [llength $served] registers under [expr {$spare_group_slack + 0.5}] ns of slack"
    }
    set tie_master [$db findMaster $spare_tie_master]
    set map [spare_site_map 1]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set columns [expr {int(ceil(([microns [$core xMax]] - $x0) / $spare_group_pitch))}]
    set rows    [expr {int(ceil(([microns [$core yMax]] - $y0) / $spare_group_pitch))}]
    set made 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set cx [expr {$x0 + ($column + 0.5) * $spare_group_pitch}]
            set cy [expr {$y0 + ($row + 0.5) * $spare_group_pitch}]
            set near 0
            foreach item $served {
                lassign $item inst port x y
                if {abs($x - $cx) + abs($y - $cy) <= $spare_group_reach} { set near 1; break }
            }
            if {!$near} continue
            set group g${column}x$row
            set tied {}
            set gates {}
            foreach {master_name count} $spare_group_logic {
                set kind [regsub {^sg13g2_(.*)_\d+$} $master_name {\1}]
                for {set k 0} {$k < $count} {incr k} {
                    set gate [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_${kind}_$k]
                    place_spare map $gate $cx $cy
                    foreach iterm [$gate getITerms] {
                        if {[$iterm isInputSignal]} { lappend tied $iterm }
                    }
                    lappend gates $gate
                }
            }
            set ties 0
            for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master spare_${group}_tie$ties]
                place_spare map $tie $cx $cy
                set net [odb::dbNet_create $block spare_${group}_tie${ties}_low]
                [$tie findITerm L_LO] connect $net
                foreach iterm [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
                $tie setDoNotTouch 1
                $net setDoNotTouch 1
                incr ties
            }
            foreach gate $gates { $gate setDoNotTouch 1 }
            incr made
        }
    }
    utl::report "Spare groups: $made made at a pitch of $spare_group_pitch um"
    return $made
}
