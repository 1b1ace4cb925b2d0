# ---------------------------------------------------------------
# ela_slice_shift.sdc  Slice constraints, scan shift
# ---------------------------------------------------------------

# Capture clock
create_clock -name clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 1.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Mode
# Scan shift holds both test controls high: the resets come straight from their pins and
# every scan flop loads from its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ela_slice_ports.sdc

# Functional ports
# In shift the functional inputs reach only D pins that scan_en turns away, and the outputs
# follow scan flops. One capture period bounds them in place of a budget, which belongs to
# functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {probe* ring_in_* cap_run cap_trig cap_next rd_req rd_line*}]
set_max_delay 7.5 -ignore_clock_latency -to [get_ports {ring_out_* match* wptr* cap_idle rd_valid rd_data*}]

# Scan ports
set_input_delay  {*}$outside -max 12.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min  0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 12.0 [get_ports scan_out*]
set_output_delay {*}$outside -min  0.0 [get_ports scan_out*]
