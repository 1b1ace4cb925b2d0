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
# The chains run through functional registers, so scan_out carries a live register in this
# mode too. scan_in reaches only the SCD pins, whose setup check stays under case analysis:
# 2.0 ns keeps it within the half period of the falling-edge registers at the chain heads.
set_input_delay  {*}$outside -max 2.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
