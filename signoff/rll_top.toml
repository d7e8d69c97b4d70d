# Sign-off of the top rll_top, with the six partitions as hardened blocks

include = "signoff/rll_top.limits.toml"
design = "design.json"

# build folders and the partition's own sign-off run, which a trial run names with -D
[vars]
synth = "build/synth"
pnr = "build/pnr"
link_signoff = "build/signoff_link_385"

[files]
synth = "$synth/rll_top/synth.v"
def = "$pnr/rll_top/final.def"
gds = "$pnr/rll_top/final.gds"

# modes, each from the one constraints file with SIGNOFF_MODE set to its name
[[mode]]
name = "func"
sdc = ["constraints/rll_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rll_top.sdc"]

# SRAMs inside the partitions, with the project's own two-port model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# the partition, from its own layout
[[macro]]
name = "rll_link"
lef = "$pnr/rll_link/views/rll_link.lef"
gds = "$pnr/rll_link/final.gds"
lib = { slow = "$pnr/rll_link/views/rll_link_slow.lib", typical = "$pnr/rll_link/views/rll_link_typical.lib", fast = "$pnr/rll_link/views/rll_link_fast.lib" }
report = "$link_signoff/report.json"

# in shift the data ports keep their functional budgets
[[timing.port]]
name = "phy*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["fab*_tx_*", "fab*_rx_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan chains: in func the partitions' 500 ps less the port buffer and stub, in shift the tester's 3 ns
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# resets
[[crossing]]
scheme = "reset"
from = ["link_rst_n", "fab_rst_n"]
modes = ["func"]
gated_by = ["test_mode"]
reason = "asynchronous resets, each released by its own reset synchronizer"

# register crossing between the fabric and link clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc_fab.request", "u_reg_cdc_link.acknowledge", "u_reg_cdc_link.link_ready"]
reason = "four-phase request and acknowledge, and the link side's ready, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc_fab.request_address", "u_reg_cdc_fab.request_write", "u_reg_cdc_fab.request_wdata", "u_reg_cdc_link.read_data"]
reason = "address and write data are held while the request is high and taken on the synchronized request; read data is held while the acknowledge is high and taken on the synchronized acknowledge"

# leader strap
[[crossing]]
scheme = "synchroniser"
from = ["link_leader"]
reason = "static strap of each link, every bit through a two-flop synchronizer into link_clk"

# test pins
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test pins, held constant in each mode by case analysis"

# inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies above bit 15, so the upper half of the write data is never stored, and the port takes every transfer on its own, so htrans[0] (sequential or not) changes nothing"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties scan_out low"

# activity for power: the workload run's window without injected errors
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Bumps of the plan's bump map, one on every crossing of a rail's M8 and M9 straps, so each
# rail has a bump every 34.56 um along and across the row.
sources.VDD = [
  ["M9", 6.28, 6.28], ["M9", 40.84, 6.28], ["M9", 75.4, 6.28], ["M9", 109.96, 6.28], ["M9", 144.52, 6.28], ["M9", 179.08, 6.28],
  ["M9", 213.64, 6.28], ["M9", 248.2, 6.28], ["M9", 282.76, 6.28], ["M9", 317.32, 6.28], ["M9", 351.88, 6.28], ["M9", 386.44, 6.28],
  ["M9", 421, 6.28], ["M9", 455.56, 6.28], ["M9", 490.12, 6.28], ["M9", 524.68, 6.28], ["M9", 559.24, 6.28], ["M9", 593.8, 6.28],
  ["M9", 628.36, 6.28], ["M9", 662.92, 6.28], ["M9", 697.48, 6.28], ["M9", 732.04, 6.28], ["M9", 766.6, 6.28],
  ["M9", 6.28, 40.84], ["M9", 40.84, 40.84], ["M9", 75.4, 40.84], ["M9", 109.96, 40.84], ["M9", 144.52, 40.84], ["M9", 179.08, 40.84],
  ["M9", 213.64, 40.84], ["M9", 248.2, 40.84], ["M9", 282.76, 40.84], ["M9", 317.32, 40.84], ["M9", 351.88, 40.84], ["M9", 386.44, 40.84],
  ["M9", 421, 40.84], ["M9", 455.56, 40.84], ["M9", 490.12, 40.84], ["M9", 524.68, 40.84], ["M9", 559.24, 40.84], ["M9", 593.8, 40.84],
  ["M9", 628.36, 40.84], ["M9", 662.92, 40.84], ["M9", 697.48, 40.84], ["M9", 732.04, 40.84], ["M9", 766.6, 40.84],
  ["M9", 6.28, 75.4], ["M9", 40.84, 75.4], ["M9", 75.4, 75.4], ["M9", 109.96, 75.4], ["M9", 144.52, 75.4], ["M9", 179.08, 75.4],
  ["M9", 213.64, 75.4], ["M9", 248.2, 75.4], ["M9", 282.76, 75.4], ["M9", 317.32, 75.4], ["M9", 351.88, 75.4], ["M9", 386.44, 75.4],
  ["M9", 421, 75.4], ["M9", 455.56, 75.4], ["M9", 490.12, 75.4], ["M9", 524.68, 75.4], ["M9", 559.24, 75.4], ["M9", 593.8, 75.4],
  ["M9", 628.36, 75.4], ["M9", 662.92, 75.4], ["M9", 697.48, 75.4], ["M9", 732.04, 75.4], ["M9", 766.6, 75.4],
]
sources.VSS = [
  ["M9", 3.08, 3.08], ["M9", 37.64, 3.08], ["M9", 72.2, 3.08], ["M9", 106.76, 3.08], ["M9", 141.32, 3.08], ["M9", 175.88, 3.08],
  ["M9", 210.44, 3.08], ["M9", 245, 3.08], ["M9", 279.56, 3.08], ["M9", 314.12, 3.08], ["M9", 348.68, 3.08], ["M9", 383.24, 3.08],
  ["M9", 417.8, 3.08], ["M9", 452.36, 3.08], ["M9", 486.92, 3.08], ["M9", 521.48, 3.08], ["M9", 556.04, 3.08], ["M9", 590.6, 3.08],
  ["M9", 625.16, 3.08], ["M9", 659.72, 3.08], ["M9", 694.28, 3.08], ["M9", 728.84, 3.08], ["M9", 763.4, 3.08],
  ["M9", 3.08, 37.64], ["M9", 37.64, 37.64], ["M9", 72.2, 37.64], ["M9", 106.76, 37.64], ["M9", 141.32, 37.64], ["M9", 175.88, 37.64],
  ["M9", 210.44, 37.64], ["M9", 245, 37.64], ["M9", 279.56, 37.64], ["M9", 314.12, 37.64], ["M9", 348.68, 37.64], ["M9", 383.24, 37.64],
  ["M9", 417.8, 37.64], ["M9", 452.36, 37.64], ["M9", 486.92, 37.64], ["M9", 521.48, 37.64], ["M9", 556.04, 37.64], ["M9", 590.6, 37.64],
  ["M9", 625.16, 37.64], ["M9", 659.72, 37.64], ["M9", 694.28, 37.64], ["M9", 728.84, 37.64], ["M9", 763.4, 37.64],
  ["M9", 3.08, 72.2], ["M9", 37.64, 72.2], ["M9", 72.2, 72.2], ["M9", 106.76, 72.2], ["M9", 141.32, 72.2], ["M9", 175.88, 72.2],
  ["M9", 210.44, 72.2], ["M9", 245, 72.2], ["M9", 279.56, 72.2], ["M9", 314.12, 72.2], ["M9", 348.68, 72.2], ["M9", 383.24, 72.2],
  ["M9", 417.8, 72.2], ["M9", 452.36, 72.2], ["M9", 486.92, 72.2], ["M9", 521.48, 72.2], ["M9", 556.04, 72.2], ["M9", 590.6, 72.2],
  ["M9", 625.16, 72.2], ["M9", 659.72, 72.2], ["M9", 694.28, 72.2], ["M9", 728.84, 72.2], ["M9", 763.4, 72.2],
]
