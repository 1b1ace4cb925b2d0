# ---------------------------------------------------------------
# place.tcl  Placement stage: floorplan to legal placement
# ---------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/$level/setup.tcl

read_views slow $macros $blocks 0
read_db $build/2_floorplan.odb

source flow/$level/place.tcl

save_stage 3_place
