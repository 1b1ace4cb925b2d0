# ---------------------------------------------------------------
# picture.tcl  Layout picture of a placed level
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_views typ $macros $blocks
read_def $build/3_place.def

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution [expr {[microns [[[ord::get_db_block] getDieArea] dx]] / 1400.0}] $::env(IMAGE)
