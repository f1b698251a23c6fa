# Pavia-TNE link partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000

[limits]
ir_drop_pct = 1.0                  # this level's share of the 3% per rail

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 4.0

[timing]
max_delay_ns = 0.6                 # Gray pointer launch to first synchroniser stage

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "phy_rx*_clk"
modes = ["func"]
period_ns = 0.9998                 # 1.0 GHz + 200 ppm, recovered
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Outline frozen at RTL freeze: 54% starting utilization on M1-M5
[[goal]]
figure = "die_area_um2"            # 103.248 x 143.100 um
max = 14775
