# ---------------------------------------------------------------
# hold_buffer_share.tcl  Area of hold repair cells over cell area
# ---------------------------------------------------------------

source scripts/measure.tcl

set limit_pct 2.0
read_layout typ 0

# Cells before hold repair
# With BEFORE_DEF (the layout just before hold repair) every buffer or delay cell that is new
# since then counts. Without it only the repair's own names (hold*) and delay cells count.
set before {}
set before_def [setting BEFORE_DEF ""]
if {$before_def ne ""} {
    set file [open [input_file BEFORE_DEF]]
    set in_components 0
    while {[gets $file line] >= 0} {
        if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
        if {[regexp {^END COMPONENTS} $line]} break
        if {$in_components && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} { dict set before $name 1 }
    }
    close $file
    note "hold cells are buffers and delay cells new since [file tail $before_def]"
} else {
    note "hold cells by name (hold*) and delay cells, no layout before hold repair given"
}

set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [master_area $inst]
    set cell_area [expr {$cell_area + $area}]
    set name [string map {\\ {}} [$inst getName]]
    set kind [$master getName]
    set delay  [regexp {^sg13g2_dly} $kind]
    set buffer [regexp {^sg13g2_buf_} $kind]
    if {[string match clk* $name]} continue
    if {$before_def ne ""} {
        set hold [expr {($delay || $buffer) && ![dict exists $before [$inst getName]]}]
    } else {
        set hold [expr {$delay || ($buffer && [string match -nocase hold* $name])}]
    }
    if {$hold} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
figure hold_cells_$level $hold_cells
figure hold_area_${level}_um2 [format %.1f $hold_area]
figure cell_area_${level}_um2 [format %.1f $cell_area]
figure hold_share_${level}_pct [format %.3f $share]
if {$cell_area <= 0} { miss "no standard cells in the layout" }
if {$share >= $limit_pct} {
    miss [format "hold cells take %.2f%% of the cell area of %s, limit %.1f%%" $share $level $limit_pct]
}
finish hold_buffer_share
