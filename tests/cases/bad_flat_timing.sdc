# ---------------------------------------------------------------
# bad_flat_timing.sdc  Capture clock far too fast for its paths
# ---------------------------------------------------------------

create_clock -name clk -period 0.500 [get_ports clk]
create_clock -name dbg_clk -period 13.333 [get_ports dbg_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
