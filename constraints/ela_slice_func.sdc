# ---------------------------------------------------------------
# ela_slice_func.sdc  Slice constraints, functional mode
# ---------------------------------------------------------------

# Capture clock
create_clock -name clk -period 7.500 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Mode
# Functional operation holds the test controls low, which selects the synchronized resets
# and the functional data inputs of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ela_slice_ports.sdc

# Capture-domain ports
set probes   [get_ports probe*]
set controls [get_ports {ring_in_* cap_run cap_trig cap_next rd_req rd_line*}]
set results  [get_ports {ring_out_* match* wptr* cap_idle rd_valid rd_data*}]

set_input_delay  {*}$outside -max 5.8 $probes
set_input_delay  {*}$outside -min 0.1 $probes
set_input_delay  {*}$outside -max 3.75 $controls
set_input_delay  {*}$outside -min 0.1 $controls
set_output_delay {*}$outside -max 3.75 $results
set_output_delay {*}$outside -min 0.1 $results

# Scan ports
# In functional mode the scan inputs reach only SCD pins, whose setup checks stay under case
# analysis, and the scan outputs follow functional registers. One capture period bounds both
# in place of a port budget, which belongs to shift mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 7.5 -ignore_clock_latency -to [get_ports scan_out*]
