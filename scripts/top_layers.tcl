# ---------------------------------------------------------------
# top_layers.tcl  Routing layers of the top's signals and trunk
# ---------------------------------------------------------------

source scripts/measure.tcl

set signal_top   Metal5
set over_slices  Metal5
set trunk_layers {Metal5 TopMetal1}
set trunk_names  {clk clk_htree_*}
set clock_top    TopMetal1
set edge_reach   2.0
set guide_reach  16.0
read_layout typ 0
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc above {layer limit} {
    global order
    expr {[lsearch $order $layer] > [lsearch $order $limit]}
}

proc is_trunk {net} {
    global trunk_names
    foreach pattern $trunk_names {
        if {[string match $pattern $net] && ![string match clk_htree_tap* $net]} { return 1 }
    }
    return 0
}

# Wires
# Routed segments come from the DEF's NETS section. Before detailed routing, GUIDES names
# the global router's guide file, and its boxes stand in for the wires.
set segments {}
set guides [setting GUIDES ""]
if {$guides ne ""} {
    set file [open [input_file GUIDES]]
    set net ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "(" || $line eq ""} continue
        if {$line eq ")"} { set net ""; continue }
        if {$net eq ""} { set net $line; continue }
        lassign $line x0 y0 x1 y1 layer
        lappend segments [list $net $layer [expr {$x0 / $scale}] [expr {$y0 / $scale}] [expr {$x1 / $scale}] [expr {$y1 / $scale}]]
    }
    close $file
    note "wires from the global route guides in [file tail $guides]"
    set edge_reach $guide_reach
} else {
    set file [open [input_file DEF]]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    foreach statement [split [string range $text $start $end] ";"] {
        set tokens [regexp -all -inline {\S+} $statement]
        if {[lindex $tokens 0] ne "-"} continue
        set net [lindex $tokens 1]
        set layer ""
        set last ""
        set rect 0
        for {set i 2} {$i < [llength $tokens]} {incr i} {
            set token [lindex $tokens $i]
            if {$token in {ROUTED NEW FIXED COVER}} {
                set layer [lindex $tokens [incr i]]
                set last ""
            } elseif {$token eq "+"} {
                set layer ""
            } elseif {$token eq "RECT"} {
                set rect 1
            } elseif {$token eq "(" && $layer ne ""} {
                set x [lindex $tokens $i+1]
                set y [lindex $tokens $i+2]
                while {[lindex $tokens $i] ne ")" && $i < [llength $tokens]} { incr i }
                if {$rect} { set rect 0; continue }
                if {$last ne ""} {
                    lassign $last lx ly
                    if {$x eq "*"} { set x $lx }
                    if {$y eq "*"} { set y $ly }
                    lappend segments [list $net $layer [expr {min($lx, $x) / double($scale)}] [expr {min($ly, $y) / double($scale)}] \
                        [expr {max($lx, $x) / double($scale)}] [expr {max($ly, $y) / double($scale)}]]
                }
                set last [list $x $y]
            }
        }
    }
    note "wires from the routed nets of [file tail $::env(DEF)]"
}
if {[llength $segments] == 0} {
    miss "no routed wires or guides to measure"
    finish top_layers
}

# Slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ela_slice"} continue
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [expr {[microns [$box xMin]] + $edge_reach}] [expr {[microns [$box yMin]] + $edge_reach}] \
        [expr {[microns [$box xMax]] - $edge_reach}] [expr {[microns [$box yMax]] - $edge_reach}]]
}

# Clock nets
# Nets of the tree builder and of the clock gates take the clock layer range, which ends at
# TopMetal1 as the trunk's does. Only their leaf ends come down among the registers.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}

# Checks
set clocks {}
set lengths {}
set trunk {}
set faults {}
foreach segment $segments {
    lassign $segment net layer x0 y0 x1 y1
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {[dict exists $clock_nets $net] && ![is_trunk $net]} {
        dict set clocks $layer [expr {[dict exists $clocks $layer] ? [dict get $clocks $layer] + $length : $length}]
        if {[above $layer $clock_top]} {
            lappend faults [format "clock net %s on %s at (%.1f %.1f)" $net $layer $x0 $y0]
        }
    } elseif {[is_trunk $net]} {
        dict set trunk $layer [expr {[dict exists $trunk $layer] ? [dict get $trunk $layer] + $length : $length}]
        if {[lsearch $trunk_layers $layer] < 0 && $length > 20.0} {
            lappend faults [format "trunk net %s runs %.0f um on %s" $net $length $layer]
        }
    } else {
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        if {[above $layer $signal_top]} {
            lappend faults [format "net %s on %s at (%.1f %.1f)" $net $layer $x0 $y0]
        }
    }
    if {$layer eq $over_slices} continue
    foreach slice $slices {
        lassign $slice name sx0 sy0 sx1 sy1
        if {$x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1} {
            lappend faults [format "net %s on %s over %s at (%.1f %.1f)" $net $layer $name $x0 $y0]
        }
    }
}
foreach layer $order {
    if {[dict exists $lengths $layer]} { figure signal_${layer}_um [format %.0f [dict get $lengths $layer]] }
}
foreach layer $order {
    if {[dict exists $clocks $layer]} { figure clock_${layer}_um [format %.0f [dict get $clocks $layer]] }
}
foreach layer $order {
    if {[dict exists $trunk $layer]} { figure trunk_${layer}_um [format %.0f [dict get $trunk $layer]] }
}
figure layer_faults [llength $faults]
foreach fault [lrange $faults 0 19] { miss $fault }
if {[llength $faults] > 20} { miss "[expr {[llength $faults] - 20}] more" }
finish top_layers
