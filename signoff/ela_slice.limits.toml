# ela_slice: capture slice partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                      # twice the planned 25,000

[limits]
ir_drop_pct = 2.0                  # the slice's share of the 3% static drop

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0                 # longest bound on an asynchronous input

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Targets
# Outline at RTL freeze: 1032 x 1200 um, from the synthesized area at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 1238400
