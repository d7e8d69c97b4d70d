# rll_link: one link partition

set design rll_link

# Outline
# The height is at most what leaves room for the two port strips in the top's
# 107 um row.
set target_utilization 0.56
set die_height 85.05
set core_margin 1.08

# Core of the outline that the top was laid out with
set held_core_size {108.54 74.25}

# SRAM band
set macro_layout sram_band
# Replay pairs fill the west half and receive pairs the east half. Each pair
# faces a pin channel of its own, and the band centre sits a little north of
# the core centre because the converters and their staging lie south of it.
set replay_macro fakeregfile_128x64
set receive_macro fakeregfile_64x64
# Pairs of each macro type, west to east, and the orientations of the west and
# the east macro of a pair. Replay pairs keep the read data at the south end of
# the pin edge, receive pairs are mirrored in Y so that read data comes out at
# the north end.
set sram_pairs [list $replay_macro {2 MY R0} $receive_macro {2 R180 MX}]
set pin_channel 6.0
# A core strap on the layer above the macro pins must keep this far from a pin
# edge.
set pin_strap_layer M5
set pin_strap_clearance 0.4
set pair_gap 3.5
set band_centre 0.53
set macro_halo {1.0 1.0}

# Pins
# Each group is spread evenly over its stretch of edge, buses in bit order from
# west to east. The control group takes the middle of the north edge.
set pin_layer M5
set control_width 16.0
set pin_groups {
  north_west {fab_tx_ready fab_tx_valid fab_tx_payload}
  north_mid  {link_clk rst_n test_mode scan_en scan_in scan_out pm_grant_tgl pm_grant_width pm_min_width pm_min_ack pm_done_tgl pm_width pm_busy pm_wake_req ev_* cfg_*}
  north_east {fab_rx_valid fab_rx_payload fab_rx_ready}
  south_west {phy_tx_valid phy_tx_lane_en phy_tx_data}
  south_east {phy_rx_valid phy_rx_lane_en phy_rx_data}
}

# Power grid
# A strap set is a layer, width, spacing, pitch and offset in um, and a via
# connection names its two layers. M5 straps at 2.7 um keep the static drop
# near 0.3% of the supply with a tenth to a third of the nets switching, within
# the partition's 0.5% share. At 5.4 um it reached 0.53%, at the clock buffers
# in the south half.
set supply_nets {VDD VSS}
set grid_top_layer M6
set followpin_layers {M1 M2}
set followpin_width 0.018
set core_straps {
  {M5 0.12 0.072 2.7 0.3}
  {M6 0.288 0.096 5.4 0.513}
}
set core_connects {{M1 M2} {M2 M5} {M5 M6}}
# The SRAM band takes a second set of M6 straps, halfway between the core ones.
set band_strap_layer M6

# M5 straps over the SRAMs, offset from the macro's edge
# The macros draw their current through M4 supply bars, each of which gets a
# via. A receive SRAM has 18 supply bars of each net against a replay SRAM's
# 42, so each bar carries over twice the current. Its straps are therefore
# twice as dense, and a VDD and VSS pair lies on its centre line, which took
# sign-off's drop there from 0.61% to 0.36% (runs/016_link_ir_grid.rst).
set macro_grids [dict create \
  $replay_macro {straps {{M5 0.12 0.072 2.16 0.3}} connects {{M4 M5} {M5 M6}}} \
  $receive_macro {straps {{M5 0.12 0.072 1.08 0.844}} connects {{M4 M5} {M5 M6}}}]

# Scan
set scan_first_chain 0
set scan_chain_clocks [lrepeat 8 link_clk]
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_patterns {*_sync.*}
set scan_leaf_buffer BUFx4_ASAP7_75t_R
set scan_leaf_fanout 24
set scan_middle_buffer BUFx8_ASAP7_75t_R
set scan_middle_fanout 16

# Placement
set place_density 0.60
set place_setup_margin 80
set port_buffer BUFx2_ASAP7_75t_R
# Until the tree is built, a clock gate on the root leads the registers by
# about 230 ps and one behind another gate by 120 ps.
set clock_gate_cells {ICGx1_ASAP7_75t_R}
set clock_gate_leads {230 120}
# The tree builder moves each clock gate to the middle of its registers, so
# placement holds the gates there.
set clock_gates_at_sinks 1

# Clock tree
# Tree wires are estimated on M5, whose resistance is well under the
# platform's figure for clock wires.
set clock_estimate_layer M5
# The SRAM clock pins aim to lead the registers by 60 ps, which meets the
# SRAMs' input hold by skew and gives the read paths the same time. Hold is
# repaired to 20 ps before routing, because the estimates read the SRAM write
# inputs about 15 ps faster than extraction does at the fast corner.
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_max_skew 25
set cts_setup_margin 50
# Setup repair behind the tree keeps the buffers that placement put in.
set cts_keeps_buffers 1
set groute_setup_margin 30
set route_setup_margin 10
set hold_margin 20
set early_clock_macros [list $replay_macro $receive_macro]
set early_clock_pins {rclk wclk}
set early_clock_lead 60
set early_clock_buffer BUFx8_ASAP7_75t_R
set early_clock_candidates 16
# The SRAM write inputs lose the early clock only behind the tree, so the
# stage-margin table shows them apart.
set sram_write_pins {*/wdata_in* */waddr_in* */wen_in*}

# Routing
# The signal layers come from the technology set-up. Clock nets keep off the
# crowded lower layers. Global routing keeps a quarter of every layer's tracks
# back for the detailed router.
set clock_layers M4-M6
set routing_adjustment 0.25
# Global routing left to itself puts long nets lower than the router does: on
# release 1.2's partition nets over 50 um had 16% of their horizontal wire on
# M2 and 41% of their vertical wire on M3, where the router laid 8% and 25%.
# Nets of 10 um and more had 52% of their vertical wire on M3 against the
# router's 42%. M2 and M3 keep back more of their tracks, in proportion to
# these shares, so that the estimates see the router's layers.
set routing_layer_adjustments {M2 0.65 M3 0.5}

# Seeds for routing the nets again that the router left with violations
set route_retry_seeds {1 2 3}

# A buffer that drives an SRAM pin from the far side of the macro is moved to
# the pin's edge when its net is left with violations.
set buffers_at_macro_pins 1
# So is a tie cell whose net into an SRAM pin is left with violations: on
# release 1.4's partition the tie of a replay SRAM's write mask pin stood 5 um
# north of the macro, and its wire into the pin on the macro's west edge kept
# an end-of-line and two spacing markers beside the macro's supply with every
# seed.
set ties_at_macro_pins 1

# Views
set macro_lefs [list $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef]
set macro_libs [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib]
