# ---------------------------------------------------------------
# setup.tcl  Top settings
# ---------------------------------------------------------------

# Outline
# Four slices and the cross between them, with the slice size taken from its abstract. The
# spine is about 200 um wide, set by the 512 north probe wires on 61% of the upper spine's
# vertical tracks, and a whole number of 0.96 um steps, so that the mirrored east slices keep
# their band pins, two Metal4 tracks apart, on the top's Metal4 tracks. The band holds the two log memories in its west arm, which at 1032 um is too narrow
# for them side by side, so they face each other across its middle: each takes 118.78 um,
# 2 um to its slice, a 4 um halo and a register fence of five 3.78 um rows at its pin edge,
# and two free rows lie between the fences, 295 um for both, so the band is 300 um tall.
set spine_width 199.68
set band_height 300.0
set site_width   0.48
set row_height   3.78
set core_inset_x [expr {6 * $site_width}]
set core_inset_y $row_height

# Slices in instance name order (slice 0 to 3), orientation and corner
set slice_places {
    R0    northwest
    MY    northeast
    R180  southeast
    MX    southwest
}
set slice_halo 2.0

# Trigger log memories
set log_master  RM_IHPSG13_1P_256x48_c2_bm_bist
set log_pattern {*u_log*.u_macro}
set log_halo    4.0
set fence_rows  5

# Corridor over the lower slices, in the slice's own frame along its north edge
set corridor_height 100.0

# Layers
set signal_layers Metal1-Metal5
set clock_layers  Metal5-TopMetal1

# The upright runs of the trunk (spine and legs) keep to the trunk layers in both routers.
# Left to the clock range, the global router gave the lower spine 209 um of Metal4 and the
# detailed router ran both spine nets mostly on Metal4. The runs along Metal5 keep their
# rule of double width and spacing alone, since with a layer range as well the H bar took
# 986 um of Metal3 and Metal4 through the band.
# The fifth branch's net, from its buffer to the root of the tree builder's tree, takes the same
# range: the tree builder sets that root where the top's registers lie, 144 um south of the
# branch in a trial of run T29, and the net's upright run went down on Metal4.
set net_layers {clk_htree_spine*_net Metal5-TopMetal1 clk_htree_east_net Metal5-TopMetal1 clk_htree_west_net Metal5-TopMetal1
                clk_htree_top_net Metal5-TopMetal1}

# The trunk is routed first, so that it keeps to the layers of its global routes. The edge
# pins' wires are left with the rest: routed first, each kept clear of its neighbours one
# track away and wandered from track to track over u_slice2, with 65 shorts (trial of run T29).
set first_nets {clk clk_htree_*}

# Scan
set scan_chains {clk clk clk dbg_clk}
set sync_first  {*.stage1$*}

# Spare cells
# As in the slice, a reconnected net may run 600 um. The mix has a second mux2, since a hold
# multiplexer on each state bit of the sequencer takes four from the two clusters in its reach.
# The trigger log's write port and memory wrapper registers are data path beside the log
# memories, where the band's global route has the least room, so no cluster needs to reach them.
set spare_reach      600.0
set spare_flops      2
set spare_logic      {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 3 sg13g2_nand3_1 3 sg13g2_nor3_1 3
                      sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_a21oi_1 1 sg13g2_mux2_1 2 sg13g2_buf_2 1}
set spare_tie_fanout 4

# Gate groups on a 100 um grid within 100 um of every served register with less than 2.0 ns of
# setup slack. A gate put in front of a register's D input then detours the old net by at most
# 200 um, about 0.2 ns on a drive-1 driver with the gate's own 0.3 ns, where the clusters' 600 um
# would cost 1.5 ns. The other 95% of the top's served registers take that from the clusters.
set spare_group_pitch 100.0
set spare_group_reach 100.0
set spare_group_slack 2.0
set spare_group_logic {sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_mux2_1 1}
set spare_data_registers {u_trigger_log.u_log_* u_trigger_log.port_entry*}

# Reset and scan enable trees
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_fanout 8

# Clock trees
# The tree's own skew is bounded at 0.15 ns, and hold is repaired to 0.1 ns at both corners,
# the margin that the SRAM inputs needed in earlier IHP blocks. Only each tree's root net gets
# the tree builder's double spacing. With it on half the levels, 515 nets of the top's own
# trees took it through the band and the lower spine in run T31, and the global router gave up
# the rule net by net before it fell back to routes off the tracks.
set tree_options {-sink_clustering_size 8 -max_skew 0.15 -apply_ndr root_only}
set plain_tree_clocks {dbg_clk}
set hold_margin 0.1

# Scan chain heads
# In shift the head of the top's capture chain 16 is a FIFO entry behind a clock gate, whose
# clock came 0.16 ns after the reference register's, and scan_in[16] missed hold by 0.047 ns at
# the fast corner (sign-off of run T33). The ECO stage puts a delay cell ahead of each chain's head.
set scan_head_delay sg13g2_dlygate4sd3_1

# Routing
# Half of Metal1 is held back for the rails and pins, a third of Metal2 and a fifth of Metal3,
# which the cells' pins crowd. Metal5 has no cell pins and keeps none back.
set grt_adjustments {Metal1 0.5 Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.0}
# Global routes keep to the tracks. Where its rounds end a few tracks short, the global router
# otherwise starts again with the upper layers off their tracks, even when its layer assignment
# would fit, and that second route ended with five edges over capacity in run T31.
set global_route_on_tracks 1
set diode_blocks    {ela_slice}
set route_time_limit 2400

# Timing views
set sdc_file constraints/ela_top_func.sdc

# Views
set macros $log_master
set blocks {build/ela_slice/views/ela_slice.lef build/ela_slice/views/ela_slice_CORNER.lib}
