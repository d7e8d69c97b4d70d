# Sign-off of the top rll_top, with the six partitions as hardened blocks

include = "signoff/rll_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rll_top/synth.v"
def = "build/pnr/rll_top/final.def"
gds = "build/pnr/rll_top/final.gds"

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
lef = "build/pnr/rll_link/views/rll_link.lef"
gds = "build/pnr/rll_link/final.gds"
lib = { slow = "build/pnr/rll_link/views/rll_link_slow.lib", typical = "build/pnr/rll_link/views/rll_link_typical.lib", fast = "build/pnr/rll_link/views/rll_link_fast.lib" }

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

[[crossing]]
scheme = "other"
from = ["link_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode holds both reset synchronizers off in scan shift, so the resets reach no register"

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
