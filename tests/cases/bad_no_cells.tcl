# ---------------------------------------------------------------
# bad_no_cells.tcl  Layout stripped of every standard cell
# ---------------------------------------------------------------

source scripts/measure.tcl

read_layout typ 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
write_def $::env(BAD_DEF)
