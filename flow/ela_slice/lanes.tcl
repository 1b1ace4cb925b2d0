# ---------------------------------------------------------------
# lanes.tcl  Slice obstructions for the detailed router
# ---------------------------------------------------------------

# Metal1 beside the line store macros
# Each macro's Metal1 obstruction covers it whole, so the kit asks 0.22 um beside it (M1.e),
# where the router keeps only its default spacing. A Metal1 band 0.1 um wide around each macro
# keeps the router's wires clear of it. Without the band, two tie nets of u_mem2 ran Metal1
# 0.20 um from the macro's pin edge (run S43).
set block      [ord::get_db_block]
set metal1     [[ord::get_db_tech] findLayer Metal1]
set band_width [dbu 0.1]
foreach memory [instances_matching $memory_pattern] {
    set box [$memory getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    odb::dbObstruction_create $block $metal1 [expr {$x0 - $band_width}] [expr {$y0 - $band_width}] $x0 [expr {$y1 + $band_width}]
    odb::dbObstruction_create $block $metal1 $x1 [expr {$y0 - $band_width}] [expr {$x1 + $band_width}] [expr {$y1 + $band_width}]
    odb::dbObstruction_create $block $metal1 $x0 [expr {$y0 - $band_width}] $x1 $y0
    odb::dbObstruction_create $block $metal1 $x0 $y1 $x1 [expr {$y1 + $band_width}]
}
