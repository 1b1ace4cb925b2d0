# ---------------------------------------------------------------
# common.tcl  Shared procs of the layout flow
# ---------------------------------------------------------------

# Views come from the flow platform's copy of the kit, which sign-off reads too. Its
# technology LEF has fixed vias only, and a DEF written with the kit's via rules does not read.
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Memory timing views are read from the kit. The platform's copies give each memory output a
# max_capacitance of 6.4e-14 in a library whose load unit is 1 pF, so the timer held every
# output to a limit of nearly nothing. The kit gives 0.064 pF, the value that sign-off reads.
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set level      $::env(LEVEL)
set build      $::env(BUILD)
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Router commands beyond OpenROAD's, where the tool set gives a file of them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
} else {
    proc hold_net_layers {nets layers} {
        utl::warn FLOW 1 "No per-net layer command: [llength $nets] nets are left to the level's layer ranges"
    }
    proc mend_routes {} {
        utl::warn FLOW 2 "No route mending command: rings and markers stay as routed"
    }
    proc wiring_faults {file} {
        utl::error FLOW 3 "No wiring check command: $file cannot be written"
    }
    proc route_globally {args} {
        global_route {*}$args
    }
    proc route_nets_first {nets args} {
        if {[llength $nets]} {
            utl::warn FLOW 5 "No route order command: [llength $nets] nets are routed with the rest"
        }
        detailed_route {*}$args
    }
}

# Layers of single nets, from the level's pairs of name pattern and layer range
proc apply_net_layers {pairs} {
    foreach {pattern layers} $pairs {
        set nets [get_nets -quiet $pattern]
        utl::report "Layers $layers for [llength $nets] nets $pattern"
        if {[llength $nets]} { hold_net_layers $nets $layers }
    }
}

# Signal nets on the signal layers
# Where the clock layers reach above the signal layers, the detailed router may take any net
# up to the clock's top layer. Every signal net is held to the signal layers instead.
proc hold_signal_layers {signal_layers clock_layers} {
    set order [lmap layer [[ord::get_db_tech] getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
    set signal_top [lsearch $order [lindex [split $signal_layers -] end]]
    set clock_top  [lsearch $order [lindex [split $clock_layers -] end]]
    if {$clock_top <= $signal_top} return
    set nets {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "SIGNAL" && ![$db_net isSpecial]} { lappend nets $net }
    }
    utl::report "Layers $signal_layers for [llength $nets] signal nets"
    hold_net_layers $nets $signal_layers
}

# Detailed route, with the level's first nets
# The nets that match the level's patterns are routed before the others and give way last, so
# that they keep to the layers of their global routes.
proc route_in_detail {patterns args} {
    set first [lmap net [get_nets -quiet $patterns] { get_full_name $net }]
    utl::report "Detailed route: [llength $first] nets first"
    route_nets_first $first {*}$args
}

# A number from the environment, else its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Views of one corner
# blocks is a list of {lef liberty} pairs, with CORNER in the Liberty name. After read_db the
# LEF views are in the database already, so with_lef is 0 there.
proc corner_libraries {corner macros blocks} {
    global platform memory_views
    set cells  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set arrays [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
    foreach macro $macros { lappend files $memory_views/${macro}_$arrays.lib }
    foreach {lef lib} $blocks { lappend files [string map [list CORNER $corner] $lib] }
    return $files
}

proc read_views {corner macros blocks {with_lef 1}} {
    global platform
    if {$with_lef} {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach macro $macros { read_lef $platform/lef/$macro.lef }
        foreach {lef lib} $blocks { read_lef $lef }
    }
    foreach file [corner_libraries $corner $macros $blocks] { read_liberty $file }
}

# Both timing corners, for the stages that repair hold
proc read_corner_views {macros blocks} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [corner_libraries $corner $macros $blocks] { read_liberty -corner $corner $file }
    }
}

# Routing tracks
# Metal1 to Metal5 get the cells' own grid (0.48 um across, 0.42 um up) in place of the
# platform's, which misses the pins and slows the router.
proc make_ela_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# Wire parasitics for estimates
# Wire estimates
# The platform's layer values are nominal. Sign-off times the slow corner with 12% more
# capacitance and the fast corner with 12% less, so the estimates take the same factors, and
# repair sees the loads that sign-off will. With both corners defined each gets its own values,
# else the session's one corner is named.
set rc_scale {slow 1.12 typ 1.00 fast 0.88}

proc set_ela_wire_rc {{corner ""}} {
    global platform rc_scale
    set channel [open $platform/setRC.tcl]
    set lines [split [read $channel] "\n"]
    close $channel
    set corners [expr {$corner eq "" ? {slow fast} : [list $corner]}]
    foreach name $corners {
        foreach line $lines {
            if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
            set words [regexp -all -inline {\S+} $line]
            set index [lsearch $words -capacitance]
            if {$index >= 0} {
                lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * [dict get $rc_scale $name]}]
            }
            if {$corner eq ""} { lappend words -corner $name }
            {*}$words
        }
    }
}

# Extracted parasitics
# Extraction gives nominal values, written to PREFIX.spef. Each timing corner gets its
# capacitance scaled as sign-off scales it (rc_scale), by the capacitance unit of a copy
# PREFIX_CORNER.spef, which is read back for that corner. ALLOW_OVERFLOW=1 lets a trial's
# shorts through.
proc extract_corner_parasitics {prefix} {
    global platform rc_scale
    set fault_option [expr {[setting ALLOW_OVERFLOW 0] ? "-allow_connection_faults" : ""}]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$fault_option
    write_spef $prefix.spef
    set channel [open $prefix.spef]
    set text [read $channel]
    close $channel
    foreach corner {slow fast} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $rc_scale $corner] PF" scaled]} {
            utl::error FLW 40 "no capacitance unit of 1 PF in $prefix.spef"
        }
        set channel [open ${prefix}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Supply nets
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Database and DEF of a stage
proc save_stage {name} {
    global build
    write_db  $build/$name.odb
    write_def $build/$name.def
}

# Instances by name pattern
proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc sort_by_name {insts} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Registers at macro pins
# Each register wired straight to a pin of the macro is set in the rows just below the macro,
# as near its pin as the row allows, and held FIRM through global placement. The macro's pin
# edge is its bottom edge, and rows are filled from the macro down. Read data registers go
# first, since the read path binds and the input registers have half a period to spare.
proc place_pin_registers {macro halo row_count} {
    set block [ord::get_db_block]
    set box [$macro getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    set rows [free_rows_below $macro $halo $row_count]

    # Registers by pin position
    set wanted {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 3} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
            if {[[$other getMTerm] getName] ni {D Q}} continue
            if {[dict exists $wanted $inst]} continue
            dict set wanted $inst [list [expr {[[$other getMTerm] getName] eq "D" ? 0 : 1}] $x]
        }
    }
    set order [lmap inst [dict keys $wanted] { list $inst {*}[dict get $wanted $inst] }]
    set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

    set ends [lrepeat [llength $rows] $left]
    set placed 0
    foreach item $order {
        lassign $item inst kind x
        set width [[$inst getMaster] getWidth]
        set origin [expr {$left + (($x - $width / 2 - $left) / $site_width) * $site_width}]
        for {set r 0} {$r < [llength $rows]} {incr r} {
            set start [expr {max($origin, [lindex $ends $r])}]
            if {$start + $width > $right} continue
            lassign [lindex $rows $r] y row
            $inst setOrient [$row getOrient]
            $inst setLocation $start $y
            $inst setPlacementStatus FIRM
            lset ends $r [expr {$start + $width}]
            incr placed
            break
        }
    }
    return [list $placed [dict size $wanted]]
}

# Registers beside an upright pin edge
# For a macro turned so that its pins face east or west (side): each register wired straight to
# a macro pin is set in the fence column outward from the pin edge, in the row nearest its pin or
# the next free row out from it, and held FIRM through global placement. Only registers of the
# macro's own wrapper (prefix) count. Read data registers go first.
proc place_pin_registers_beside {macro prefix left right side} {
    set block [ord::get_db_block]
    set left [dbu $left]
    set right [dbu $right]
    set box [$macro getBBox]

    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > $left || [$row_box xMax] < $right} continue
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
        lappend rows [list [$row_box yMin] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    if {![llength $rows]} { return [list 0 0] }
    set row_height [[[lindex $rows 0 1] getSite] getHeight]
    set first_y [lindex $rows 0 0]

    set wanted {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        set pin_box [$iterm getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
            if {![string match $prefix* [$inst getName]] || [[$other getMTerm] getName] ni {D Q}} continue
            if {[dict exists $wanted $inst]} continue
            dict set wanted $inst [list [expr {[[$other getMTerm] getName] eq "D" ? 0 : 1}] $y]
        }
    }
    set order [lmap inst [dict keys $wanted] { list $inst {*}[dict get $wanted $inst] }]
    set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

    set ends [lrepeat [llength $rows] [expr {$side eq "east" ? $left : $right}]]
    set placed 0
    foreach item $order {
        lassign $item inst kind y
        set width [[$inst getMaster] getWidth]
        set target [expr {max(0, min([llength $rows] - 1, ($y - $first_y) / $row_height))}]
        for {set step 0} {$step < 2 * [llength $rows]} {incr step} {
            set r [expr {$target + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
            if {$r < 0 || $r >= [llength $rows]} continue
            if {$side eq "east"} {
                set start [lindex $ends $r]
                if {$start + $width > $right} continue
                lset ends $r [expr {$start + $width}]
            } else {
                set start [expr {[lindex $ends $r] - $width}]
                if {$start < $left} continue
                lset ends $r $start
            }
            set row [lindex $rows $r 1]
            $inst setOrient [$row getOrient]
            $inst setLocation $start [lindex $rows $r 0]
            $inst setPlacementStatus FIRM
            incr placed
            break
        }
    }
    return [list $placed [dict size $wanted]]
}

# Rows below a macro's halo that span the whole macro, nearest first, up to the first gap
proc free_rows_below {macro halo count} {
    set block [ord::get_db_block]
    set box [$macro getBBox]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set spanning {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {[$row_box yMax] > [$box yMin] - [dbu $halo]} continue
        lappend spanning [list [$row_box yMin] $row]
    }
    set rows {}
    set expected ""
    foreach item [lsort -integer -decreasing -index 0 $spanning] {
        lassign $item y row
        if {$expected ne "" && $y != $expected} break
        lappend rows $item
        set expected [expr {$y - $row_height}]
        if {[llength $rows] == $count} break
    }
    return $rows
}

# Master rectangle in the design
# The corners are turned by the instance's orientation and moved onto its box. Plain numbers
# serve both databases, the router's and the viewer's, whose rectangle types differ.
proc placed_rect {inst x0 y0 x1 y1} {
    set turn [dict get {R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
                        MY {-1 0 0 1} MX {1 0 0 -1} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}} [$inst getOrient]]
    lassign $turn a b c d
    set master [$inst getMaster]
    set box [$inst getBBox]
    set w [$master getWidth]
    set h [$master getHeight]
    set dx [expr {[$box xMin] - min(0, $a * $w + $b * $h)}]
    set dy [expr {[$box yMin] - min(0, $c * $w + $d * $h)}]
    set xs [list [expr {$a * $x0 + $b * $y0}] [expr {$a * $x1 + $b * $y1}]]
    set ys [list [expr {$c * $x0 + $d * $y0}] [expr {$c * $x1 + $d * $y1}]]
    list [expr {[tcl::mathfunc::min {*}$xs] + $dx}] [expr {[tcl::mathfunc::min {*}$ys] + $dy}] \
         [expr {[tcl::mathfunc::max {*}$xs] + $dx}] [expr {[tcl::mathfunc::max {*}$ys] + $dy}]
}

# Vias on macro supply pins
# For each supply pin of a macro: the grid's vias from Metal4 that land on its bars below
# limit (a database y), the bars below limit, and how many of them have one. The list holds
# four items a pin.
proc macro_supply_vias {memory limit} {
    set found {}
    foreach mterm [[$memory getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [[$memory findITerm [$mterm getName]] getNet]
        set cuts {}
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia]} continue
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    if {[[$via getBottomLayer] getName] eq "Metal4"} { lappend cuts $shape }
                }
            }
        }
        set vias 0
        set bars 0
        set reached 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lassign [placed_rect $memory [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                if {$y1 > $limit} continue
                incr bars
                set hits 0
                foreach cut $cuts {
                    if {[$cut xMin] < $x1 && [$cut xMax] > $x0 && [$cut yMin] < $y1 && [$cut yMax] > $y0} { incr hits }
                }
                incr vias $hits
                if {$hits} { incr reached }
            }
        }
        lappend found [$mterm getName] $vias $bars $reached
    }
    return $found
}

# Cells that serve a fence
# Buffers, tie cells and tree buffers that the flow adds are in no group, so legalization
# would push them out of an exclusive fence whose registers they drive. A cell whose outputs
# drive members of one group alone joins that group, and a chain of them joins from its end
# back. Groups whose names match the pattern take part. Locked cells, the spares, stay out.
proc join_fence_drivers {pattern} {
    set block [ord::get_db_block]
    set member_of {}
    foreach group [$block getGroups] {
        if {![string match $pattern [$group getName]]} continue
        foreach inst [$group getInsts] { dict set member_of $inst $group }
    }
    set joined 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            if {[$inst getPlacementStatus] eq "LOCKED"} continue
            set groups {}
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getBTerms]]} { set outside 1 }
                foreach other [[$iterm getNet] getITerms] {
                    if {$other eq $iterm} continue
                    if {![dict exists $member_of [$other getInst]]} { set outside 1; break }
                    dict set groups [dict get $member_of [$other getInst]] 1
                }
            }
            if {$outside || [dict size $groups] != 1} continue
            set group [dict keys $groups]
            $group addInst $inst
            dict set member_of $inst $group
            incr joined
            set again 1
        }
    }
    utl::report "Joined $joined cells to the fences $pattern"
    return $joined
}

proc release_pin_registers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Buffer trees
# Reset and scan enable nets reach thousands of pins. Repair buffers them as long chains, and
# leaves scan_en alone under case analysis, so both get a balanced tree here. The loads are cut
# into groups of at most fanout by halving along the longer side, each group gets a buffer at
# its centre, and the buffers become the loads of the next level up, each level with the next
# larger buffer of masters. The tree is marked dont_touch, since setup repair would otherwise
# take it apart into chains again.
proc split_groups {loads count} {
    if {$count <= 1} { return [list $loads] }
    set xs [lmap item $loads { lindex $item 1 }]
    set ys [lmap item $loads { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
    set low_count [expr {$count / 2}]
    set cut [expr {int(round([llength $loads] * double($low_count) / $count))}]
    concat [split_groups [lrange $sorted 0 $cut-1] $low_count] \
           [split_groups [lrange $sorted $cut end] [expr {$count - $low_count}]]
}

proc iterm_location {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc build_buffer_tree {net masters fanout prefix} {
    set block [ord::get_db_block]
    set added 0
    set made [list $net]
    for {set level 0} {$level < 12} {incr level} {
        set cell [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set half_width [expr {[$cell getWidth] / 2}]
        set half_height [expr {[$cell getHeight] / 2}]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads [list $iterm {*}[iterm_location $iterm]]
        }
        set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
        if {$count <= 1} break
        set index 0
        foreach group [split_groups $loads $count] {
            set name ${prefix}_$level\_$index
            set buffer [odb::dbInst_create $block $cell $name]
            # Named apart from its driver: a netlist with a cell and a net of one name does
            # not read back.
            set branch [odb::dbNet_create $block ${name}_out]
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item iterm x y
                $iterm disconnect
                $iterm connect $branch
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group] - $half_width}]
            set y [expr {$sum_y / [llength $group] - $half_height}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            lappend made $buffer $branch
            incr index
            incr added
        }
    }
    foreach object $made { $object setDoNotTouch 1 }
    utl::report [format "Tree on %-28s %5d buffers" [$net getName] $added]
    return $added
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Net above the buffers that drive this one
proc buffer_root {net} {
    while {[set driver [net_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The buffers below a net go, and their loads join the net. Buffers that drive ports stay.
proc collapse_buffers {net} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_buffer $inst]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [llength [$out getBTerms]]} continue
            if {$out ne "NULL"} {
                foreach load [$out getITerms] {
                    if {[$load getInst] eq $inst} continue
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Nets that reach more than min_loads pins of this name through buffers, not from a tie cell
proc tree_roots {pin min_loads} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set root [buffer_root [$iterm getNet]]
        set driver [net_driver $root]
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        dict incr counts $root
    }
    set found {}
    dict for {net count} $counts {
        if {$count > $min_loads} { lappend found $net }
    }
    return $found
}

# Tie cells
# Registers without a reset have their reset pin tied high, and synthesis leaves one tie cell
# for thousands of pins, which repair then buffers in long chains. Each group of fanout pins
# gets a tie cell of its own instead. Held tie nets, the spares', stay as they are.
proc split_tie_nets {fanout} {
    set block [ord::get_db_block]
    set added 0
    set tied {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        if {![llength [$net getBTerms]]} { lappend tied $net $driver }
    }
    foreach {net driver} $tied {
        collapse_buffers $net
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} { lappend loads [list $iterm {*}[iterm_location $iterm]] }
        }
        set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
        if {$count <= 1} continue
        set tie [$driver getInst]
        set master [$tie getMaster]
        set output [[$driver getMTerm] getName]
        set index 0
        foreach group [lrange [split_groups $loads $count] 1 end] {
            set name [$tie getName]_copy$index
            set copy [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_out]
            [$copy findITerm $output] connect $branch
            lassign [lindex $group 0] iterm x y
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $branch
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr index
            incr added
        }
    }
    utl::report "Added $added tie cells"
    return $added
}

# Worst setup and hold slack at each corner, and the setup TNS
proc report_corner_slacks {} {
    foreach corner {slow fast} {
        foreach {side check} {max setup min hold} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
            set slack none
            if {[llength $paths]} { set slack [format %+.3f [expr {[[lindex $paths 0] slack] * 1e9}]] }
            utl::report [format "Slack %-5s %-6s %s ns" $corner $check $slack]
        }
    }
    report_tns
}

# Nets of a clock from its port through buffers, inverters and clock gates
proc clock_network_nets {port} {
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || $net in $found} continue
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output ""
            switch -glob [[$inst getMaster] getName] {
                sg13g2_buf_*   { set output X }
                sg13g2_inv_*   { set output Y }
                sg13g2_slgcp_* -
                sg13g2_lgcp_*  { if {[[$iterm getMTerm] getName] eq "CLK"} { set output GCLK } }
            }
            if {$output ne ""} { lappend pending [[$inst findITerm $output] getNet] }
        }
    }
    return $found
}

# Diode at a point
# The net's do-not-touch mark is lifted for the connection alone.
proc place_diode {master net x y name} {
    set diode [odb::dbInst_create [ord::get_db_block] $master $name]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    return $diode
}

# Diodes at a hardened block's pins
# The block's abstract has no antenna figures, so the router cannot see a long wire into its
# inputs or out to the gates that it drives. A diode beside each such pin covers both.
proc protect_block_pins {diode masters} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set places {}
            if {[$iterm isInputSignal]} {
                lappend places [$iterm getAvgXY]
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend places [$load getAvgXY] }
                }
            }
            foreach place $places {
                lassign $place found x y
                if {!$found} continue
                place_diode $master $net $x $y "pin_diode_$count"
                incr count
            }
        }
    }
    utl::report "Placed $count diodes at block pins"
}
