# ---------------------------------------------------------------
# pdn.tcl  Slice power grid, Metal5 and TopMetal1
# ---------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails feed through sparse Metal4 straps instead of via stacks to TopMetal1, so that the
# corridor along the north edge keeps every Metal5 track. Metal5 straps stop below the corridor.
set strap5_pitch  30.0
set strap5_offset 10.0
set strap5_count  [expr {int(($slice_height - 2 * $core_inset_y - $corridor_height - $strap5_offset) / $strap5_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.00 -pitch 50.0 -offset 20.0
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -pitch $strap5_pitch -offset $strap5_offset \
    -number_of_straps $strap5_count
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Line store macros
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 and join the Metal5 straps that cross them.
define_pdn_grid -macro -name memories -cells $memory_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}

pdngen
