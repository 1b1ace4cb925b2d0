# ---------------------------------------------------------------
# tm2_spacing.tcl  TopMetal2 spacing of wide parallel lines
# ---------------------------------------------------------------

source scripts/measure.tcl

set wide     5.0
set spacing  5.0
set run      50.0
read_layout typ 0
set block [ord::get_db_block]

# TopMetal2 shapes
# Supply straps and rings, and pins. Signal and clock nets end below TopMetal2, which
# top_layers.tcl holds them to.
set shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend shapes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$net getName]]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend shapes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$bterm getName]]
        }
    }
}
figure tm2_shapes [llength $shapes]
set widest 0.0
foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set widest [expr {max($widest, min($x1 - $x0, $y1 - $y0))}]
}
figure tm2_widest_um [format %.2f $widest]
if {[llength $shapes] == 0} { miss "no TopMetal2 shapes in the layout" }

# Pairs
# Two shapes are checked where one is wider than the limit and they face each other over more
# than the run length. Touching shapes of one net are one line.
set closest ""
set faults 0
for {set i 0} {$i < [llength $shapes]} {incr i} {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 anet
    set awidth [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
        lassign [lindex $shapes $j] bx0 by0 bx1 by1 bnet
        set bwidth [expr {min($bx1 - $bx0, $by1 - $by0)}]
        if {$awidth <= $wide && $bwidth <= $wide} continue
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$run_x > $run && $run_y < 0} {
            set gap [expr {-$run_y}]
        } elseif {$run_y > $run && $run_x < 0} {
            set gap [expr {-$run_x}]
        } else {
            continue
        }
        if {$closest eq "" || $gap < $closest} { set closest $gap }
        if {$gap < $spacing} {
            incr faults
            if {$faults <= 20} {
                miss [format "%s and %s: %.2f um apart at (%.1f %.1f), lines %.1f and %.1f um wide" \
                    $anet $bnet $gap $ax0 $ay0 $awidth $bwidth]
            }
        }
    }
}
figure tm2_wide_faults $faults
figure tm2_wide_spacing_um [expr {$closest eq "" ? "none" : [format %.2f $closest]}]
if {$faults > 20} { miss "[expr {$faults - 20}] more pairs too close" }
finish tm2_spacing
