# ---------------------------------------------------------------
# ela_slice_ports.sdc  Slice derates, drivers and port budgets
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

# Capture-domain ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set probes   [get_ports probe*]
set controls [get_ports {ring_in_* cap_run cap_trig cap_next rd_req rd_line*}]
set results  [get_ports {ring_out_* match* wptr* cap_idle rd_valid rd_data*}]

set_input_delay  {*}$outside -max 6.0 $probes
set_input_delay  {*}$outside -min 0.1 $probes
set_input_delay  {*}$outside -max 4.0 $controls
set_input_delay  {*}$outside -min 0.1 $controls
set_output_delay {*}$outside -max 4.0 $results
set_output_delay {*}$outside -min 0.1 $results

# Asynchronous reset
# rst_n is asserted asynchronously and released through the slice's own synchronizer, so it
# gets a delay bound in place of a budget and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
