# ---------------------------------------------------------------
# setup.tcl  Slice settings
# ---------------------------------------------------------------

# Outline
# The height holds the line store row: four upright macros of 784.48 um with their 4 um halos,
# which leaves a main region 400.46 um tall below them. The width puts the 366,558 um2 of
# standard cells after the scan swap at 62% of the core less the macros and their halos
# (631,889 um2): 1,223,112 um2 of core, 1025.7 um wide, and 1032 um with the core insets.
# SLICE_WIDTH and SLICE_HEIGHT override both for a trial.
set slice_width  [setting SLICE_WIDTH 1032.0]
set slice_height [setting SLICE_HEIGHT 1200.0]
set site_width   0.48
set row_height   3.78
set core_inset_x [expr {6 * $site_width}]
set core_inset_y $row_height

# Line store
# The macros are turned (R270) so that the pin edge faces west. The strips share out the row's
# width left over by the macros and their halos.
set memory_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set memory_pattern {*u_mem[0-3].u_macro}
set memory_orient  R270
set macro_halo     4.0
set fence_fill     0.55

# Byte crossbar
# The fence is filled to 72%. At 80% the AND-OR array overflowed its own routing.
set crossbar_pattern {u_crossbar.*}
set crossbar_fill    0.72

# Corridor along the outer (north) edge
# The top runs its west-edge debug, cross-trigger and clock wires (about 110) and the east
# probes over the lower slices on Metal5. 100 um holds 238 Metal5 tracks, twice the first group.
set corridor_height 100.0

# Layers
set signal_layers   Metal1-Metal4
set clock_layers    Metal3-Metal4
set net_layers      {}
set first_nets      {}
set pin_layer_east  Metal3
set pin_layer_south Metal4

# Scan
set scan_chains {clk clk clk clk}
set sync_first  {*.stage1$*}

# Spare cells
# A reconnected net may run 600 um: a register output or the cluster's buf_2 drives that within
# the flow's 0.75 ns transition at the slow corner. Each cluster holds the cells of the largest
# worked fix of either level. The crossbar, compactor and packer are data path and need no
# cluster within reach.
set spare_reach      600.0
set spare_flops      2
set spare_logic      {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 3 sg13g2_nand3_1 3 sg13g2_nor3_1 3
                      sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_a21oi_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1}
set spare_tie_fanout 4

# Gate groups on a 100 um grid within 100 um of every served register. A gate put in front of
# a register's D input then detours the old net by at most 200 um, about 0.2 ns on a drive-1
# driver with the gate's own 0.3 ns, where the clusters' 600 um would cost 1.5 ns.
set spare_group_pitch 100.0
set spare_group_reach 100.0
set spare_group_logic {sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_mux2_1 1}
set spare_data_registers {u_crossbar.* probes* u_compactor.* u_packer.*}

# Reset and scan enable trees
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_fanout 8

# Clock trees
# The tree's own skew is bounded at 0.15 ns, and hold is repaired to 0.1 ns at both corners,
# the margin that the SRAM inputs needed in earlier IHP blocks.
set tree_options {-sink_clustering_size 8 -max_skew 0.15}
set plain_tree_clocks {}
set hold_margin 0.1

# Routing
# Metal3 is the only horizontal layer above the rails, so global routing keeps little of it
# in reserve. Half of Metal1 is held back for the rails and pins.
set grt_adjustments {Metal1 0.5 Metal2 0.3 Metal3 0.1 Metal4 0.1}
set diode_blocks    {}
set route_time_limit 1200

# Timing views
set sdc_file constraints/ela_slice_func.sdc

# Views
set macros $memory_master
set blocks {}
