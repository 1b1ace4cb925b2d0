# ---------------------------------------------------------------
# bad_hold_cells.tcl  Layout with 2.5% of its area in hold cells
# ---------------------------------------------------------------

source scripts/measure.tcl

read_layout typ 0
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        set area [expr {$area + [master_area $inst]}]
    }
}
set cell [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
set count [expr {int(ceil(0.025 * $area / $cell))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master hold_bad$i
}
write_def $::env(BAD_DEF)
