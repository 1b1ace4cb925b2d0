# ---------------------------------------------------------------
# bad_spares.tcl  Slice with a spare cluster moved, cut and untied
# ---------------------------------------------------------------

source scripts/measure.tcl

read_layout typ 0
set block [ord::get_db_block]

# Cluster m2 goes 400 um west, out of reach of the registers east of it
foreach inst [$block getInsts] {
    if {![string match spare_m2_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [dbu 400]}] $y
}

# Cluster m0 loses a nand2, and one input of its first nor2 leaves the tie net
odb::dbInst_destroy [$block findInst spare_m0_nand2_0]
set gate [$block findInst spare_m0_nor2_0]
set pin [$gate findITerm A]
$pin disconnect
$pin connect [[$block findBTerm scan_en] getNet]
write_def $::env(BAD_DEF)
