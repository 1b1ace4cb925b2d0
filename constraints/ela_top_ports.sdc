# ---------------------------------------------------------------
# ela_top_ports.sdc  Top derates, drivers, budgets and crossings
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

source /opt/signoff/sdc.tcl
set capture [at_mean_arrival clk]
set debug   [at_mean_arrival dbg_clk]

# Scan port groups
# Bits 0 to 15 carry the slices' chains and bits 16 to 18 the top's capture chains, all on
# clk. Bit 19 is the top's debug chain, on dbg_clk.
set capture_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set capture_scan_in  [get_ports [lmap bit $capture_bits {format {scan_in[%d]} $bit}]]
set capture_scan_out [get_ports [lmap bit $capture_bits {format {scan_out[%d]} $bit}]]
set debug_scan_in    [get_ports {scan_in[19]}]
set debug_scan_out   [get_ports {scan_out[19]}]

# Probe ports
set probes [get_ports {probe_n* probe_e*}]
set_input_delay {*}$capture -max 4.2 $probes
set_input_delay {*}$capture -min 0.0 $probes

# Cross-trigger ports
set_input_delay  {*}$capture -max 3.5 [get_ports xtrig_in*]
set_input_delay  {*}$capture -min 0.0 [get_ports xtrig_in*]
set_output_delay {*}$capture -max 3.5 [get_ports xtrig_out*]
set_output_delay {*}$capture -min 0.0 [get_ports xtrig_out*]

# Debug streams
set debug_inputs  [get_ports {dbg_in_valid dbg_in_data* dbg_out_ready}]
set debug_outputs [get_ports {dbg_in_ready dbg_out_valid dbg_out_data*}]
set_input_delay  {*}$debug -max 5.3 $debug_inputs
set_input_delay  {*}$debug -min 0.0 $debug_inputs
set_output_delay {*}$debug -max 5.3 $debug_outputs
set_output_delay {*}$debug -min 0.0 $debug_outputs

# Asynchronous resets
# Both resets are asserted asynchronously and released through synchronizers in every
# partition, so they get a delay bound in place of a budget and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n dbg_rst_n}]
set_false_path -hold -from [get_ports {rst_n dbg_rst_n}]

# Clock crossings
# The debug FIFOs pass Gray-coded pointers and the reset handshakes through synchronizers, and
# their data words are read only after the pointer has crossed. One capture period bounds the
# skew between pointer bits and keeps the data ahead of its pointer; hold is not checked.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dbg_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks dbg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks dbg_clk]
set_false_path -hold -from [get_clocks dbg_clk] -to [get_clocks clk]
