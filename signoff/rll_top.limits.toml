# Rheine-LL top level

kind = "block"
kit = "asap7"

# ceiling on the synthesized size: twice the top's own 15,000-cell estimate, because synthesis settings alone move the count by half
cells = 30000

# longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 1.0

# link clock
[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# fabric clock
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift
[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# PHY interfaces, adjacent
[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# fabric flit ports
[[timing.port]]
name = ["fab*_tx_*", "fab*_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite register port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every port, clocks too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# static drop, the top's share of 3%
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput at full width, per 1000 link clocks
[[goal]]
figure = "bench_data_flits_per_kclk"
min = 900

# fabric input to PHY output at full width, link clocks
[[goal]]
figure = "bench_max_tx_latency_clocks"
max = 6

# NAK at the PHY input to the first replayed flit at the PHY output, link clocks
[[goal]]
figure = "bench_max_nak_replay_clocks"
max = 8

# outline: the six partitions in a row with their channels, the north and south strips and the east region
[[goal]]
figure = "die_area_um2"
max = 81822
