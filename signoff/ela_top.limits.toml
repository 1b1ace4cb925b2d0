# ela_top: ELA trace capture subsystem, top level with four ela_slice partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                      # twice the planned 20,000 of the top's own logic

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% static drop

[routing]
top_layer = "TopMetal1"            # signals end on Metal5, the clock trunk uses TopMetal1
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0                 # longest bound on a crossing or an asynchronous input

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["dbg_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, functional mode
[[timing.port]]
name = ["probe_n*", "probe_e*"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["xtrig_in*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["xtrig_out*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["dbg_in_*", "dbg_out_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# Port budgets, scan shift
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Targets
# Outline at RTL freeze: 2263.68 x 2700 um, from the synthesized areas at 62% partition utilization
[[goal]]
figure = "die_area_um2"
max = 6112000

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0
