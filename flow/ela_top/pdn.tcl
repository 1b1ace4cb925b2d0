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
