# ---------------------------------------------------------------
# ela_slice_ports.sdc  Slice derates, drivers, loads and reset
# ---------------------------------------------------------------

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drivers and loads
if {![info exists ::ela_views_without_drivers] || !$::ela_views_without_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Asynchronous reset
# rst_n is asserted asynchronously and released through the slice's own synchronizer, so it
# gets a delay bound in place of a budget and no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
