# ---------------------------------------------------------------
# ela_top_func.sdc  Top constraints, functional mode
# ---------------------------------------------------------------

# Capture clock
create_clock -name clk -period 7.500 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Debug clock
create_clock -name dbg_clk -period 13.333 [get_ports dbg_clk]
set_clock_uncertainty -setup 0.40 [get_clocks dbg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks dbg_clk]

# Mode
# Functional operation holds the test controls low, which selects the synchronized resets
# and the functional data inputs of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ela_top_ports.sdc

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

# Scan ports
# In functional mode the scan inputs reach only SCD pins, whose setup checks stay under case
# analysis, and the scan outputs follow functional registers. One capture period bounds both
# in place of a port budget, which belongs to shift mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 7.5 -ignore_clock_latency -to [get_ports scan_out*]
