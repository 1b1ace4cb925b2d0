# ---------------------------------------------------------------
# ela_top_shift.sdc  Top constraints, scan shift
# ---------------------------------------------------------------

# Capture clock
create_clock -name clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 1.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Debug clock
create_clock -name dbg_clk -period 40.000 [get_ports dbg_clk]
set_clock_uncertainty -setup 1.20 [get_clocks dbg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks dbg_clk]

# Mode
# Scan shift holds both test controls high: the resets come straight from their pins and
# every scan flop loads from its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ela_top_ports.sdc

# Functional ports
# In shift the functional inputs reach only D pins that scan_en turns away, and the outputs
# follow scan flops. One capture period bounds them in place of a budget, which belongs to
# functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {probe_n* probe_e* xtrig_in* dbg_in_valid dbg_in_data* dbg_out_ready}]
set_max_delay 7.5 -ignore_clock_latency -to [get_ports {xtrig_out* dbg_in_ready dbg_out_valid dbg_out_data*}]

# Scan ports
set_input_delay  {*}$capture -max 12.0 $capture_scan_in
set_input_delay  {*}$capture -min 0.0 $capture_scan_in
set_input_delay  {*}$debug   -max 12.0 $debug_scan_in
set_input_delay  {*}$debug   -min 0.0 $debug_scan_in
set_output_delay {*}$capture -max 12.0 $capture_scan_out
set_output_delay {*}$capture -min 0.0 $capture_scan_out
set_output_delay {*}$debug   -max 12.0 $debug_scan_out
set_output_delay {*}$debug   -min 0.0 $debug_scan_out
