# ---------------------------------------------------------------
# bad_tm2_lines.tcl  Two wide TopMetal2 straps 3 um apart
# ---------------------------------------------------------------

source scripts/measure.tcl

read_layout typ 0
set block [ord::get_db_block]
set layer [[$block getTech] findLayer TopMetal2]
foreach name {VDD VSS} bottom {100.0 109.0} {
    set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
    odb::dbSBox_create $wire $layer [dbu 300.0] [dbu $bottom] [dbu 500.0] [dbu [expr {$bottom + 6.0}]] STRIPE
}
write_def $::env(BAD_DEF)
