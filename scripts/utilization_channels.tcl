# ---------------------------------------------------------------
# utilization_channels.tcl  Partition utilization and plain channels
# ---------------------------------------------------------------

source scripts/measure.tcl

set channel_limit   40.0
set used_range      {0.55 0.80}
set plain_density   0.05
read_layout typ 0
set block [ord::get_db_block]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Utilization
# Standard-cell area over the core less the macros and partitions with their halos.
set core [box_um [$block getCoreArea]]
set halo [expr {$level eq "ela_slice" ? $macro_halo : $log_halo}]
set free [overlap $core $core]
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$master isBlock]} {
        set keep [expr {[$master getName] eq "ela_slice" ? $slice_halo : $halo}]
        set free [expr {$free - [overlap $core [list [expr {$x0 - $keep}] [expr {$y0 - $keep}] [expr {$x1 + $keep}] [expr {$y1 + $keep}]]]}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [master_area $inst]}]
        lappend cells [list $x0 $y0 $x1 $y1]
    }
}
set used [expr {$free > 0 ? $cell_area / $free : 0.0}]
figure cell_area_${level}_um2 [format %.0f $cell_area]
figure free_core_${level}_um2 [format %.0f $free]
figure utilization_${level}_pct [format %.1f [expr {100 * $used}]]
if {$level eq "ela_slice"} {
    lassign $used_range low high
    if {$used < $low || $used > $high} {
        miss [format "utilization %.1f%%, outside %.0f%% to %.0f%%" [expr {100 * $used}] [expr {100 * $low}] [expr {100 * $high}]]
    }
}

# Channels between partitions
# The gap between two facing slices is a plain channel when almost no top cells stand in it,
# and only a plain channel is held to the limit.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ela_slice"} { lappend slices $inst }
}
set slices [sort_by_name $slices]
for {set i 0} {$i < [llength $slices]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $slices]} {incr j} {
        lassign [box_um [[lindex $slices $i] getBBox]] ax0 ay0 ax1 ay1
        lassign [box_um [[lindex $slices $j] getBBox]] bx0 by0 bx1 by1
        set span_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set span_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$span_y > 0} {
            set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        } elseif {$span_x > 0} {
            set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        } else {
            continue
        }
        lassign $gap x0 y0 x1 y1
        set width [expr {$span_y > 0 ? $x1 - $x0 : $y1 - $y0}]
        set area [expr {abs(($x1 - $x0) * ($y1 - $y0))}]
        set filled 0.0
        foreach cell $cells { set filled [expr {$filled + [overlap $cell $gap]}] }
        set density [expr {$area > 0 ? $filled / $area : 0.0}]
        set kind [expr {$width <= 0 ? "abutted" : ($density < $plain_density ? "plain" : "logic")}]
        set name [format "channel_%s_%s_um" [string map {\\ {} [ {} ] {} . _} [[lindex $slices $i] getName]] \
            [string map {\\ {} [ {} ] {} . _} [[lindex $slices $j] getName]]]
        figure $name [format "%.1f %s, %.0f%% cells" $width $kind [expr {100 * $density}]]
        if {$kind eq "plain" && $width > $channel_limit} {
            miss [format "plain channel of %.1f um between %s and %s, limit %.0f um" $width \
                [[lindex $slices $i] getName] [[lindex $slices $j] getName] $channel_limit]
        }
    }
}
finish utilization_channels
