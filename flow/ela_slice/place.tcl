# ---------------------------------------------------------------
# place.tcl  Slice placement, scan stitching and repair
# ---------------------------------------------------------------

read_sdc $sdc_file
set_ela_wire_rc slow

# Repair limit
# The cells' own limit is 2.5 ns, which lets repair leave small cells on long wires. The flow
# holds nets to 0.75 ns; sign-off keeps to Liberty's limit.
set_max_transition 0.75 [current_design]
set_routing_layers -signal $signal_layers

# Global placement
# Synthesis chose its buffers before the cells had places; repair builds them anew from the placement.
remove_buffers
global_placement -density 0.70 -pad_left 1 -pad_right 1

# Strips
# Blockages keep general logic out of the strips through global placement and a first
# legalization, which moves the cells that global placement left over them. They go before
# the trees and repair, so that the buffers and tie cells of the strip registers can sit
# beside them instead of in the main region.
detailed_placement
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }

# Spare cells
# Two clusters in each strip, on the free side of the wrapper's fence: one at the strip's foot,
# 30 um above the macros' lower edge, which serves the main region below, and one three
# quarters up the macro. The main region, 88% full, gets none, so that its placement and
# route stay as they were. They are placed after the first legalization, and before the
# chains, which then take the spare flops.
set block [ord::get_db_block]
set core [$block getCoreArea]
set memories [sort_by_name [instances_matching $memory_pattern]]
set spare_centres {}
set strip_left [microns [$core xMin]]
foreach memory $memories {
    set box [$memory getBBox]
    set prefix [string range [$memory getName] 0 [string last . [$memory getName]]]
    set fence [lindex [split [string trimright $prefix .] .] end]_fence
    set fence_left [microns [[lindex [[$block findRegion $fence] getBoundaries] 0] xMin]]
    set x [expr {($strip_left + $fence_left) / 2}]
    set index [lsearch $memories $memory]
    lappend spare_centres s${index}f $x [expr {[microns [$box yMin]] + 30.0}]
    lappend spare_centres s${index}u $x [expr {[microns [$box yMin]] + [microns [$box dy]] * 0.75}]
    set strip_left [expr {[microns [$box xMax]] + $macro_halo}]
}
place_spare_clusters $spare_centres

# Scan chains
# Upright bands, so that no link runs from one strip to the next across a macro.
stitch_scan_chains $scan_chains $sync_first 40 x

# Reset and scan enable trees
set tree_nets [tree_roots RESET_B $tree_fanout]
lappend tree_nets [[[ord::get_db_block] findBTerm scan_en] getNet]
set index 0
foreach net $tree_nets {
    collapse_buffers $net
    build_buffer_tree $net $tree_buffers $tree_fanout tree$index
    incr index
}
split_tie_nets 4

# Tree buffers and tie cells of the crossbar's registers go into its fence.
join_fence_drivers crossbar_*

# Repair
# The registers at macro pins are free again, so that repair can size them. Every port gets a
# buffer, which sign-off asks for at each port that switches.
release_pin_registers
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0.0
join_fence_drivers crossbar_*

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_design_area
