# ---------------------------------------------------------------
# floorplan.tcl  Floorplan stage: netlist to powered floorplan
# ---------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/$level/setup.tcl

read_views slow $macros $blocks
read_verilog $::env(NETLIST)
link_design $level

source flow/$level/floorplan.tcl
source flow/$level/pdn.tcl

save_stage 2_floorplan
