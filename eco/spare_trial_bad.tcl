# ---------------------------------------------------------------
# spare_trial_bad.tcl  Slice trial with one fill cell moved
# ---------------------------------------------------------------

source eco/spare_trial_slice.tcl

# The first fill cell a site east, which the stage must refuse
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_fill_1"} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [dbu 0.48]}] $y
    break
}
