# ---------------------------------------------------------------
# check_abstract_route.tcl  Routed test die of the top's abstract
# ---------------------------------------------------------------

source scripts/measure.tcl

# Test die and abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef [input_file LEF]
read_def [input_file DEF]
note "route of [setting LEF {}] in [setting DEF {}]"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set inst  [$block findInst u_block]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ela_top"} {
    miss "no instance u_block of ela_top"
    finish check_abstract_route
}
if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { miss "u_block is [$inst getPlacementStatus], not fixed" }
if {[$inst getOrient] ne "R0"} { miss "u_block is turned [$inst getOrient]" }
set outline [$inst getBBox]
set die [$block getDieArea]
set margins [list [expr {[$outline xMin] - [$die xMin]}] [expr {[$outline yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$outline xMax]}] [expr {[$die yMax] - [$outline yMax]}]]
figure die_um [format "%.2f x %.2f" [expr {[$die dx] / double($scale)}] [expr {[$die dy] / double($scale)}]]
figure margin_min_um [format %.2f [expr {[tcl::mathfunc::min {*}$margins] / double($scale)}]]
if {[tcl::mathfunc::min {*}$margins] < 100 * $scale} { miss "block less than 100 um from the die's edge" }

# Router figures
# The route log must give the router's count of violations and the wiring check's faults.
set file [open [input_file LOG]]
set log [read $file]
close $file
foreach {name pattern} {router_violations {Router violations: (\d+)} wiring_faults {Wiring faults: (\d+)}} {
    set found [regexp -all -inline -line "^$pattern\$" $log]
    if {![llength $found]} {
        miss "no line '[lindex [split $pattern :] 0]' in the route log"
        continue
    }
    set count [lindex $found end]
    figure $name $count
    if {$count > 0} { miss "$name: $count" }
}
foreach {-> kind net layer x y} [regexp -all -inline -line {^Wiring fault: (\S+) (\S+) (\S+) (\S+) (\S+)$} $log] {
    miss "pin $net: wiring fault $kind on $layer at ($x, $y)"
}

# Violations by net
# Each report of the router's violations and of the rule check after it, with the nets that
# each violation names.
set reports [setting DRC ""]
if {![llength $reports]} { miss "no DRC (not given)" }
foreach report $reports {
    if {![file exists $report]} {
        miss "no violation report $report"
        continue
    }
    set file [open $report]
    set violations 0
    set named {}
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: } $line]} {
            incr violations
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> net]} { dict incr named $net }
            }
        } elseif {![regexp {^\s*(bbox = .*|comment: .*|)$} $line]} {
            miss "unparsed line in [file tail $report]: $line"
        }
    }
    close $file
    figure violations_[file rootname [file tail $report]] $violations
    if {$violations > 0} { miss "$violations violations in [file tail $report]" }
    dict for {net count} $named { miss "pin $net: $count violations in [file tail $report]" }
}

# Wires from the DEF
# Each net's wiring as shapes {layer x0 y0 x1 y1}, one list a wire segment, patch or via, in
# database units. A segment takes its layer's width and, where the point gives none, half
# the width as extension. A token that this reader does not know fails the check.
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

proc segment_shape {layer from to} {
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
    lassign $from x0 y0 e0
    lassign $to x1 y1 e1
    if {$e0 eq ""} { set e0 $half }
    if {$e1 eq ""} { set e1 $half }
    if {$x0 > $x1 || $y0 > $y1} {
        lassign [list $x1 $y1 $e1 $x0 $y0 $e0] x0 y0 e0 x1 y1 e1
    }
    if {$y0 == $y1} {
        return [list [list $layer [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y1 + $half}]]]
    }
    if {$x0 == $x1} {
        return [list [list $layer [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x1 + $half}] [expr {$y1 + $e1}]]]
    }
    return ""
}

proc read_point {tokens index_name} {
    upvar $index_name i
    set values {}
    incr i
    while {[lindex $tokens $i] ne ")"} {
        if {$i >= [llength $tokens]} return ""
        lappend values [lindex $tokens $i]
        incr i
    }
    return $values
}

set wire_length 0

proc net_wiring {statement} {
    global block tech wire_length
    set tokens [regexp -all -inline {\S+} $statement]
    set net [lindex $tokens 1]
    set items {}
    set layer ""
    set point ""
    for {set i 2} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        if {$token eq "+"} {
            set keyword [lindex $tokens [incr i]]
            if {$keyword in {ROUTED FIXED COVER}} {
                set layer [lindex $tokens [incr i]]
                set point ""
            } elseif {$keyword eq "USE"} {
                incr i
                set layer ""
            } else {
                miss "net $net: unread keyword + $keyword"
                return $items
            }
        } elseif {$token eq "NEW"} {
            set layer [lindex $tokens [incr i]]
            set point ""
        } elseif {$token eq "(" && $layer eq ""} {
            read_point $tokens i
        } elseif {$token eq "("} {
            set values [read_point $tokens i]
            set next ""
            foreach value $values axis {0 1 2} {
                if {$value eq "*"} { set value [lindex $point $axis] }
                lappend next $value
            }
            if {[llength $next] < 2 || ![string is integer -strict [lindex $next 0]] || ![string is integer -strict [lindex $next 1]]} {
                miss "net $net: unread point ( $values )"
                return $items
            }
            if {$point ne ""} {
                set shape [segment_shape $layer $point $next]
                if {$shape eq ""} {
                    miss "net $net: diagonal wire on $layer"
                    return $items
                }
                lappend items $shape
                set wire_length [expr {$wire_length + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
            }
            set point $next
        } elseif {$token eq "RECT" && [lindex $tokens $i+1] eq "("} {
            incr i
            lassign [read_point $tokens i] dx0 dy0 dx1 dy1
            lassign $point x y
            lappend items [list [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
        } elseif {$token eq "MASK"} {
            incr i
        } elseif {[set via [$tech findVia $token]] ne "NULL" || [set via [$block findVia $token]] ne "NULL"} {
            lassign $point x y
            lappend items [via_shapes $via $x $y]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        } else {
            miss "net $net: unread token $token"
            return $items
        }
    }
    return $items
}

set file [open [input_file DEF]]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
    miss "no NETS section in the DEF"
    finish check_abstract_route
}
set wiring {}
foreach statement [split [string range $text $start+1 $end] ";"] {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[lindex $tokens 0] ne "-"} continue
    dict set wiring [lindex $tokens 1] [net_wiring $statement]
}

# Shapes against the block
# Inside the block's outline a shape may lie only on the layer of one of its own net's block
# pins and within that pin's shape. A shape that touches the outline from outside is outside.
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

proc has_area {box} {
    lassign $box x0 y0 x1 y1
    expr {$x0 < $x1 && $y0 < $y1}
}

proc touches {a b} {
    lassign [overlap $a $b] x0 y0 x1 y1
    expr {$x0 <= $x1 && $y0 <= $y1}
}

proc within {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

proc microns_text {box} {
    global scale
    join [lmap value $box { format %.3f [expr {$value / double($scale)}] }] " "
}

set block_box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
lassign [$inst getOrigin] origin_x origin_y
set nets 0
set routed 0
set joined 0
set stubs 0
set inside 0
set deepest 0
foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    incr nets
    set name [$mterm getName]
    set net [[$inst findITerm $name] getNet]
    if {$net eq "NULL" || [$net getBTermCount] != 1} {
        miss "pin $name: no net to a die pin"
        continue
    }
    set net_name [$net getName]
    if {![dict exists $wiring $net_name] || ![llength [dict get $wiring $net_name]]} {
        miss "pin $name: not routed"
        continue
    }
    incr routed

    # Pin shapes of both ends
    set pin_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_shapes [list [[$box getTechLayer] getName] [expr {$origin_x + [$box xMin]}] \
                                    [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
    }
    set die_shapes {}
    foreach bpin [[$net get1stBTerm] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend die_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Inside the outline
    set items [dict get $wiring $net_name]
    foreach item $items {
        foreach shape $item {
            set box [lrange $shape 1 4]
            set part [overlap $box $block_box]
            if {![has_area $part]} continue
            set allowed 0
            foreach pin $pin_shapes {
                if {[lindex $pin 0] eq [lindex $shape 0] && [within $part [lrange $pin 1 4]]} { set allowed 1 }
            }
            if {$allowed} {
                incr stubs
                lassign $part x0 y0 x1 y1
                lassign $block_box bx0 by0 bx1 by1
                set deepest [expr {max($deepest, min($x1 - $bx0, $bx1 - $x0, $y1 - $by0, $by1 - $y0))}]
            } else {
                incr inside
                miss "pin $name: [lindex $shape 0] shape ([microns_text $box]) inside the block's outline off the pin"
            }
        }
    }

    # Connection from the die pin to the block pin
    # Items are joined where two shapes of one layer touch. The pin shapes come first.
    set groups {}
    foreach shape [concat $die_shapes $pin_shapes] { lappend groups [list $shape] }
    foreach item $items { lappend groups $item }
    set reach [lrepeat [llength $groups] 0]
    lset reach 0 1
    set pending {0}
    while {[llength $pending]} {
        set pending [lassign $pending index]
        foreach other_index [lsearch -all -exact $reach 0] {
            set found 0
            foreach shape [lindex $groups $index] {
                foreach other [lindex $groups $other_index] {
                    if {[lindex $shape 0] eq [lindex $other 0] && [touches [lrange $shape 1 4] [lrange $other 1 4]]} {
                        set found 1
                        break
                    }
                }
                if {$found} break
            }
            if {$found} {
                lset reach $other_index 1
                lappend pending $other_index
            }
        }
    }
    set reached 0
    for {set index [llength $die_shapes]} {$index < [llength $die_shapes] + [llength $pin_shapes]} {incr index} {
        if {[lindex $reach $index]} { set reached 1 }
    }
    if {$reached} {
        incr joined
    } else {
        miss "pin $name: no wire joins the die pin to the block pin"
    }
}

# Totals
set vias 0
dict for {net items} $wiring {
    foreach item $items { if {[llength $item] > 1} { incr vias } }
}
figure signal_pins $nets
figure nets_routed $routed
figure nets_joined $joined
figure wire_length_um [format %.0f [expr {$wire_length / double($scale)}]]
figure vias $vias
figure pin_stubs $stubs
figure stub_depth_max_um [format %.3f [expr {$deepest / double($scale)}]]
figure shapes_inside_outline $inside
if {$nets == 0} { miss "no signal pin in the abstract" }

finish check_abstract_route
