# ---------------------------------------------------------------
# clock.tcl  Slice clock tree from the clk pin
# ---------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree too, so clusters hold at most eight sinks. The
# skew bound keeps the tree builder from spending skew on data paths, which the top's port
# budgets would not see.
clock_tree_synthesis {*}$tree_options

# Leaf buffers of the crossbar's registers stay in its fence.
join_fence_drivers crossbar_*
