# ---------------------------------------------------------------
# abstract.tcl  Slice LEF and Liberty views for the top
# ---------------------------------------------------------------

source flow/common.tcl
source flow/ela_slice/setup.tcl

set corner $::env(CORNER)
set views  $build/views
# The views come from the routed slice. VIEWS_FROM names an earlier stage for a top that has
# to start before the slice routes; its wires are then estimated, and before the tree its
# clock is ideal.
set stage  [setting VIEWS_FROM 6_final]
read_views $corner $macros $blocks 0
read_db $build/$stage.odb

# Timing view
# Written from the constraints without port drivers, since the model would count the driver
# into every arc, and with this corner alone loaded, so that its clock-to-output is its own.
set ::ela_views_without_drivers 1
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
read_sdc $sdc_file
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$stage eq "6_final"} {
    read_spef $build/[expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]
} else {
    set_ela_wire_rc $corner
    estimate_parasitics -placement
}
write_timing_model -library_name ela_slice_$corner $views/ela_slice_$corner.lib

if {$corner eq "slow"} {
    # Physical view
    # Metal1 to Metal4 belong to the slice and are closed whole. Metal5 keeps only the grid
    # straps, so the top can route between them and through the corridor along the outer edge.
    # TopMetal1 carries the supply pins and no obstruction.
    write_abstract_lef -bloat_factor 0 $views/ela_slice.shapes.lef
    set die [[ord::get_db_block] getDieArea]
    set whole [format "     RECT  %.3f %.3f %.3f %.3f ;" [microns [$die xMin]] [microns [$die yMin]] \
                   [microns [$die xMax]] [microns [$die yMax]]]
    set in [open $views/ela_slice.shapes.lef]
    set out [open $views/ela_slice.lef w]
    set layer ""
    set in_obs 0
    while {[gets $in line] >= 0} {
        if {[regexp {^  OBS} $line]} {
            set in_obs 1
            puts $out $line
            foreach closed {Metal1 Metal2 Metal3 Metal4} {
                puts $out "    LAYER $closed ;"
                puts $out $whole
            }
            continue
        }
        if {$in_obs && [regexp {^  END} $line]} { set in_obs 0 }
        if {$in_obs} {
            regexp {^\s+LAYER (\S+)} $line -> layer
            if {$layer ne "Metal5"} continue
            # Metal5 shapes of the slice are mostly wider than 0.195 um, beside which the kit asks
            # 0.24 um (M5.e). The router keeps the default 0.21 um to an obstruction, so each
            # obstruction is 0.03 um larger on every side.
            if {[regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> lead x0 y0 x1 y1]} {
                set line [format "%s%.3f %.3f %.3f %.3f ;" $lead [expr {$x0 - 0.03}] [expr {$y0 - 0.03}] \
                              [expr {$x1 + 0.03}] [expr {$y1 + 0.03}]]
            }
        }
        # Without an origin the GDS merge mirrors the slice about its corner instead of its box.
        if {[regexp {^  FOREIGN } $line]} { puts $out "  ORIGIN 0 0 ;" }
        puts $out $line
    }
    close $in
    close $out
    file delete $views/ela_slice.shapes.lef
}
