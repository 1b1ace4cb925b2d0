# ---------------------------------------------------------------
# bad_spares.tcl  Slice with spares moved, cut, untied and misclocked
# ---------------------------------------------------------------

source scripts/measure.tcl

read_layout typ 0
set block [ord::get_db_block]

# Cluster s2f goes 700 um north, out of reach of the main region below it
foreach inst [$block getInsts] {
    if {![string match spare_s2f_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [dbu 700]}]
}

# Cluster s0f loses a nand2, and one input of its first nor2 leaves the tie net
proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "no instance $name in the layout"
        exit 1
    }
    return $inst
}
odb::dbInst_destroy [find_cell spare_s0f_nand2_0]
set gate [find_cell spare_s0f_nor2_0]
set pin [$gate findITerm A]
$pin disconnect
$pin connect [[$block findBTerm scan_en] getNet]

# A flop of cluster s0u is clocked from test_mode
set pin [[find_cell spare_s0u_flop0] findITerm CLK]
$pin disconnect
$pin connect [[$block findBTerm test_mode] getNet]
write_def $::env(BAD_DEF)
