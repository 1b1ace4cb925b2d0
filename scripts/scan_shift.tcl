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

# Nets named after ports they no longer reach
# Stitching leaves a scan output's old tie net under the port's name where the tie cell still
# serves another pin. The written netlist would join such a net to the port, so it is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        puts "renamed net [$net getName], detached from its port"
        $net rename "[$net getName]_detached"
    }
}

write_verilog $::env(NETLIST)
