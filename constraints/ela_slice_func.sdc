# ---------------------------------------------------------------
# ela_slice_func.sdc  Slice constraints, functional mode
# ---------------------------------------------------------------

# Capture clock
create_clock -name clk -period 8.000 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Mode
# Functional operation holds the test controls low, which selects the synchronized resets
# and the functional data inputs of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ela_slice_ports.sdc

# Scan ports
# In functional mode the scan inputs reach only SCD pins, whose setup checks stay under case
# analysis, and the scan outputs follow functional registers. One capture period bounds both
# in place of a port budget, which belongs to shift mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
