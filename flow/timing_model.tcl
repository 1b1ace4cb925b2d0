# ---------------------------------------------------------------
# timing_model.tcl  Liberty model of a level in one mode
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set models $build/models
file mkdir $models

read_views $corner $macros $blocks 0
read_db $build/6_final.odb

# Constraints of the mode
# Read without port drivers, which the model would count into every arc, and with this
# corner alone loaded, so that its clock-to-output is its own.
set ::ela_views_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
set spef $build/[expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]
read_spef $spef

write_timing_model -library_name ${level}_${mode}_$corner $models/${level}_${mode}_$corner.lib
utl::report "Model of $level in $mode at $corner from $spef"
