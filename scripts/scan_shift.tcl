# ---------------------------------------------------------------
# scan_shift.tcl  Netlist of a laid-out level for simulation
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $platform/lef/$macro.lef }
foreach {lef lib} $blocks { read_lef $lef }
read_def $::env(DEF)

write_verilog $::env(NETLIST)
