# Rheine-LL partition: one link

kind = "block"
kit = "asap7"

# ceiling on the synthesized size: twice the 22,000-cell estimate, because synthesis settings alone move the count by half
cells = 44000

# link clock
[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# static drop, the partition share of 3%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline from 56% utilization: a core of 108.54 x 74.25 um with a 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 8460
