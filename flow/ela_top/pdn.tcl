# ---------------------------------------------------------------
# pdn.tcl  Top power grid, Metal5 to TopMetal2
# ---------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 straps cross the whole die and join the slices' TopMetal1 pins. They stay at
# 4 um, under the 5 um width above which the kit asks 5 um between parallel lines. They are
# also the top's supply pins, where the chip around it feeds the grid.
set strap_pitch  50.0
set strap_offset 20.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch $strap_pitch -offset $strap_offset
# Each rail's via stack up to a TopMetal1 strap is held to two cuts across. A stack as wide as
# the strap closes about eight upright tracks of Metal2 and Metal4 along every strap, and the
# lower spine and the rows between the log memories overflowed there.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Slices
# The core grid's TopMetal2 straps run on over the slices, and this grid only adds the vias
# down to their TopMetal1 pins.
define_pdn_grid -macro -name slices -cells ela_slice -halo $slice_halo -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# Trigger log memories
# Metal5 straps cross their Metal4 supply pins.
define_pdn_grid -macro -name logs -cells $log_master -halo $log_halo -grid_over_boundary
add_pdn_stripe -grid logs -layer Metal5 -width 2.00 -pitch 20.0 -offset 10.0
add_pdn_connect -grid logs -layers {Metal4 Metal5}
add_pdn_connect -grid logs -layers {Metal5 TopMetal1}

pdngen

# Spine edges
# No TopMetal1 strap stands within 10 um of a slice. The slices' spine-facing pins and the
# port buffers' climbs to them take the upright tracks there, which each strap's via stacks
# close at every rail. The rails beside a slice are fed from the next strap, 38 um on.
set margin [dbu 10.0]
set strips {}
foreach slice [[ord::get_db_block] getInsts] {
    if {[[$slice getMaster] getName] ne "ela_slice"} continue
    set box [$slice getBBox]
    if {[$box xMin] == 0} {
        lappend strips [list [$box xMax] [expr {[$box xMax] + $margin}]]
    } else {
        lappend strips [list [expr {[$box xMin] - $margin}] [$box xMin]]
    }
}
set removed 0
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            set box [$shape getBox]
            foreach strip [lsort -unique $strips] {
                lassign $strip left right
                if {[$box xMin] >= $left && [$box xMax] <= $right} {
                    odb::dbSBox_destroy $shape
                    incr removed
                    break
                }
            }
        }
    }
}
utl::report "Grid shapes removed beside the slices: $removed"
