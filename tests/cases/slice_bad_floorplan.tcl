# ---------------------------------------------------------------
# slice_bad_floorplan.tcl  Placed slice with three floorplan faults
# ---------------------------------------------------------------

source flow/common.tcl
source flow/ela_slice/setup.tcl

read_views typ $macros $blocks
read_def $::env(DEF)
set block [ord::get_db_block]

# A line store macro turned the other way, so its pins face those of the macro to its east
set memory [lindex [sort_by_name [instances_matching $memory_pattern]] 1]
set box [$memory getBBox]
set left [$box xMin]
set bottom [$box yMin]
$memory setPlacementStatus PLACED
$memory setOrient R90
$memory setLocation $left $bottom
$memory setPlacementStatus FIRM

# A probe pin moved to the west edge
set pin [lindex [[$block findBTerm {probe3[7]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set y [$shape yMin]
set height [$shape getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {probe3[7]}]]
odb::dbBox_create $pin $layer 0 $y [dbu 1.0] [expr {$y + $height}]
$pin setPlacementStatus FIRM

# A Metal5 strap in the corridor along the north edge
set strap_y [dbu [expr {$slice_height - $corridor_height / 2}]]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer Metal5] [dbu 20.0] $strap_y [dbu 600.0] [expr {$strap_y + [dbu 2.0]}] STRIPE

write_def $::env(BAD_DEF)
