# ---------------------------------------------------------------
# top_views.tcl  Top LEF view for the chip
# ---------------------------------------------------------------

source flow/common.tcl
source flow/ela_top/setup.tcl

set views  $build/views
file mkdir $views
read_views slow $macros $blocks 0
read_db $build/6_final.odb

# Physical view
# Every layer from Metal1 to TopMetal2 carries the top's wiring or grid, so each is closed
# over the whole die and the chip routes nothing across the block. The TopMetal2 straps stay
# as the VDD and VSS pins.
write_abstract_lef -bloat_occupied_layers $views/ela_top.shapes.lef
set die [[ord::get_db_block] getDieArea]
set whole [format "     RECT  %.3f %.3f %.3f %.3f ;" [microns [$die xMin]] [microns [$die yMin]] \
               [microns [$die xMax]] [microns [$die yMax]]]
set in [open $views/ela_top.shapes.lef]
set out [open $views/ela_top.lef w]
puts $out "# ela_top.lef: flow/top_views.tcl, from $build/6_final.odb"
set in_obs 0
while {[gets $in line] >= 0} {
    if {[regexp {^  OBS} $line]} {
        set in_obs 1
        puts $out $line
        foreach closed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
            puts $out "    LAYER $closed ;"
            puts $out $whole
        }
        continue
    }
    if {$in_obs && [regexp {^  END} $line]} { set in_obs 0 }
    if {$in_obs} continue
    # Without an origin the GDS merge mirrors a block about its corner instead of its box.
    if {[regexp {^  FOREIGN } $line]} { puts $out "  ORIGIN 0 0 ;" }
    puts $out $line
}
close $in
close $out
file delete $views/ela_top.shapes.lef
