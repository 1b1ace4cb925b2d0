# ---------------------------------------------------------------
# ela_top_func.sdc  Top constraints, functional mode
# ---------------------------------------------------------------

# Capture clock
create_clock -name clk -period 8.000 [get_ports clk]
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

# Scan ports
# The chains run through functional registers, so the scan outputs are live in this mode too.
# Scan inputs reach only SCD pins, whose setup check stays under case analysis: 2.0 ns keeps
# it within the half period of the falling-edge registers at the chain heads.
set_input_delay  {*}$capture -max 2.0 $capture_scan_in
set_input_delay  {*}$capture -min 0.0 $capture_scan_in
set_input_delay  {*}$debug   -max 2.0 $debug_scan_in
set_input_delay  {*}$debug   -min 0.0 $debug_scan_in
set_output_delay {*}$capture -max 4.0 $capture_scan_out
set_output_delay {*}$capture -min 0.0 $capture_scan_out
set_output_delay {*}$debug   -max 4.0 $debug_scan_out
set_output_delay {*}$debug   -min 0.0 $debug_scan_out
