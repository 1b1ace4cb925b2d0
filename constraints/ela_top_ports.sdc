# ---------------------------------------------------------------
# ela_top_ports.sdc  Top derates, drivers, resets and crossings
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

# Asynchronous resets
# Both resets are asserted asynchronously and released through synchronizers in every
# partition, so they get a delay bound in place of a budget and no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n dbg_rst_n}]
set_false_path -hold -from [get_ports {rst_n dbg_rst_n}]

# Clock crossings
# The debug FIFOs pass Gray-coded pointers and the reset handshakes through synchronizers, and
# their data words are read only after the pointer has crossed. One capture period bounds the
# skew between pointer bits and keeps the data ahead of its pointer; hold is not checked.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dbg_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks dbg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks dbg_clk]
set_false_path -hold -from [get_clocks dbg_clk] -to [get_clocks clk]
