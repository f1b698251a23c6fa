# Pavia-TNE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the planned 20,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # this level's share of the 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 4.0      # the credit table; each partition brings its own run's power

[timing]
max_delay_ns = 0.6                 # Gray pointer launch to first synchroniser stage

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "phy*_rx*_clk"
modes = ["func"]
period_ns = 0.9998                 # 1.0 GHz + 200 ppm, recovered
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# PHY data, timed at the block's pins against each lane's own clock
[[timing.port]]
name = "phy*_rx*_data"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "pin"

[[timing.port]]
name = "phy*_tx*_data"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "pin"

# Fabric side, against the core clock at the registers
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "dma_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_irq"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Tester side in scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload and latency, printed by the testbench as FIGURE lines
[[goal]]
figure = "bench_datagram_cycles"   # worst link and direction, core cycles per datagram
max = 19.0

[[goal]]
figure = "bench_retried_datagrams"
max = 0

[[goal]]
figure = "bench_dropped_datagrams"
max = 0

[[goal]]
figure = "bench_lane_skew_ns"      # largest lane-to-lane skew applied in the workload
min = 20.0

[[goal]]
figure = "bench_ppm_spread"        # fastest minus slowest lane offset, ppm
min = 400

[[goal]]
figure = "bench_cable_round_trip_ns"
min = 200

[[goal]]
figure = "bench_rx_latency_cycles" # last PHY word to first AXI beat, uncontended
max = 24

# Outline frozen at RTL freeze: eight partitions in a row, 5:1
[[goal]]
figure = "die_area_um2"            # 1013.040 x 202.500 um
max = 205141
