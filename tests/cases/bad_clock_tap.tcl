# ---------------------------------------------------------------
# bad_clock_tap.tcl  Clock tree with one slice tap made late
# ---------------------------------------------------------------

source scripts/measure.tcl

read_layout slow 0
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_8]

# Ten buffers ahead of the first slice's clock pin
set slice ""
foreach inst [sort_by_name [$block getInsts]] {
    if {[[$inst getMaster] getName] eq "ela_slice"} { set slice $inst; break }
}
set tap [$slice findITerm clk]
set net [$tap getNet]
lassign [$slice getLocation] x y
for {set i 0} {$i < 10} {incr i} {
    set buffer [odb::dbInst_create $block $master bad_tap_delay$i]
    $buffer setLocation [expr {$x + 620000 + $i * 10000}] [expr {$y - 20000}]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block bad_tap_net$i]
    $tap disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $tap connect $next
    set net $next
}
write_def $::env(BAD_DEF)
