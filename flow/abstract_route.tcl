# ---------------------------------------------------------------
# abstract_route.tcl  Top abstract placed and routed to die pins
# ---------------------------------------------------------------

source flow/common.tcl
source flow/ela_top/setup.tcl

set abstract [setting ABSTRACT $build/views/ela_top.lef]
set out      [setting OUT $build/abstract_route]
file mkdir $out

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $abstract

# Test die
# The margin is a whole number of 3.36 um steps, the common multiple of the 0.48 and 0.42 um
# track pitches, so that the block's pins stay on the die's tracks.
set db     [ord::get_db]
set tech   [ord::get_db_tech]
set master [$db findMaster ela_top]
set chip   [odb::dbChip_create $db $tech]
set block  [odb::dbBlock_create $chip abstract_route]
set margin [dbu 151.2]
set width  [$master getWidth]
set height [$master getHeight]
set die_x  [expr {$width + 2 * $margin}]
set die_y  [expr {$height + 2 * $margin}]
$block setDieArea [odb::Rect 0 0 $die_x $die_y]
make_ela_tracks

# Block in the middle
set inst [odb::dbInst_create $block $master u_block]
$inst setOrient R0
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

# Die pins facing the block pins
# Each die pin is the block pin's own shape, on its layer and track, moved out to the die's
# edge on the side of the block that the pin is nearest. The VDD and VSS pins, the block's
# TopMetal2 straps, get no net, so no supply is routed.
set nets 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set name [$mterm getName]
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    [$inst findITerm $name] connect $net
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set x0 [expr {[$shape xMin] + $margin}]
            set y0 [expr {[$shape yMin] + $margin}]
            set x1 [expr {[$shape xMax] + $margin}]
            set y1 [expr {[$shape yMax] + $margin}]
            set side [lindex [lsort -integer -index 1 [list \
                [list west [$shape xMin]] [list east [expr {$width - [$shape xMax]}]] \
                [list south [$shape yMin]] [list north [expr {$height - [$shape yMax]}]]]] 0 0]
            switch $side {
                west  { lassign [list 0 [expr {$x1 - $x0}]] x0 x1 }
                east  { lassign [list [expr {$die_x - ($x1 - $x0)}] $die_x] x0 x1 }
                south { lassign [list 0 [expr {$y1 - $y0}]] y0 y1 }
                north { lassign [list [expr {$die_y - ($y1 - $y0)}] $die_y] y0 y1 }
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$shape getTechLayer] $x0 $y0 $x1 $y1
            $bpin setPlacementStatus FIRM
        }
    }
    incr nets
}
utl::report "Nets to die pins: $nets"

# Route
# The global route goes on past overflow, so that a pin that cannot be reached is left to the
# detailed route and shows there as a violation or an open of its own net.
set_routing_layers -signal $signal_layers
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1
utl::report "Router violations: [detailed_route_num_drvs]"
drt::check_drc -output_file $out/check_drc.rpt
utl::report "Antenna violations: [check_antennas -report_file $out/antenna.rpt]"

set faults [wiring_faults $out/wiring.rpt]
foreach fault $faults { utl::report "Wiring fault: [join $fault]" }
utl::report "Wiring faults: [llength $faults]"

write_def $out/route.def
