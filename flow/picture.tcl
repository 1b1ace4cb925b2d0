# ---------------------------------------------------------------
# picture.tcl  Layout picture of one stage
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_views typ $macros $blocks
read_def $::env(DEF)

# Only the upper layers are drawn, since the lower ones hide the cells and the grid. The
# display controls of the viewer do not act without a window, so each is an option here.
set options {}
foreach layer {Metal1 Metal2 Metal3} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 700 {*}$options $::env(IMAGE)
