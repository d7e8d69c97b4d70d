# rll_top: six partitions in a row, top logic at the east end

set design rll_top

# Outline
# The south strip holds the PHY port buffers, the north strip the fabric port
# buffers, the partition pipeline stages and the clock trunk. The east region
# takes the top's own logic. Every wire between the east region and the row
# crosses beside the last partition in the two strips, which at 12 and 6 um
# left global routing 1,219 tracks for 1,707 nets, so they take 18 and 9 um.
set macro_layout partition_row
set partition_macro rll_link
set partition_channel 6.0
# Partitions stand on a grid that both the sites and the M5 tracks divide.
set partition_grid 0.432
set south_strip 9.0
set north_strip 18.0
set core_margin 1.08
set east_utilization 0.55
# Core of release 1.3's outline, which the chip's floorplan holds. Release
# 1.4's own cells would widen the east region by one site column at 55%.
set held_core_size {770.904 103.68}
set east_utilization_held_most 0.6
set macro_halo {1.0 1.0}

# Pipeline stages
# A stage register is traced to its partition over nets of at most this many
# pins.
set pipeline_cells {g_link*.u_pipe.*}
set pipeline_net_fanout 8
set pipeline_band_rows 6
set pipeline_band_utilization 0.5

# Pins
set pin_layer M5
set east_pin_layer M4
set east_pins {link_clk fab_clk link_rst_n fab_rst_n link_leader* scan_en test_mode ahb_* scan_in scan_out}
# Only the partitions' data and scan ports stand over or under their pins. The
# clock and test pins that also reach the partitions keep to the east edge.
set row_pins {phy* fab* scan_in* scan_out*}

# Power grid
# A strap set is a layer, width, spacing, pitch and offset in um, and a via
# connection names its two layers and, where given, the cut pitch of its
# arrays. The M6 to M7 and M8 to M9 arrays take a wider cut pitch than the grid
# builder's own, whose cuts break the kit's via spacing rules.
# The top adds M7 straps, denser over the partitions where they meet the
# partitions' M6 pins, and M8 and M9 straps, on whose crossings the bumps are
# placed. Sign-off draws each partition's current along its vertical centre
# line, so the drop is set by how well the straps there reach the bumps. M8
# and M9 take 1.8 um straps every 5.76 um, and M7 over the partitions a strap
# pair every 1.6 um, which M7 signals never use there. With the bump columns on
# the partitions' centre lines this took the drop from 4.5% to 2.2%.
set supply_nets {VDD VSS}
set grid_top_layer M9
set followpin_layers {M1 M2}
set followpin_width 0.018
set core_straps {
  {M5 0.12 0.072 2.7 0.3}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.256 2.7 1.0}
  {M8 1.8 1.08 5.76 2.0}
  {M9 1.8 1.08 5.76 2.0}
}
set core_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 {0.34 0.08}} {M7 M8} {M8 M9 0.114}}
set macro_grids [dict create \
  $partition_macro {straps {{M7 0.544 0.256 1.6 1.0}} connects {{M6 M7 {0.34 0.08}} {M7 M8}}}]

# Scan
# The partitions' chains pass straight through to scan_in[0] to scan_in[47],
# so the top's own chains start at 48.
set scan_first_chain 48
set scan_chain_clocks {link_clk link_clk link_clk link_clk fab_clk}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_patterns {*_sync.*}
set scan_leaf_buffer BUFx4_ASAP7_75t_R
set scan_leaf_fanout 24
set scan_middle_buffer BUFx8_ASAP7_75t_R
set scan_middle_fanout 16
# The scan enable and test_mode nets run along the whole row. Held out of
# repair, or left to the functional mode, which holds them constant, they
# reached 0.72 and 2.5 ns of slew against the 0.32 ns limit at the slow corner.
set scan_enable_repair 1
set held_ports {test_mode scan_en}

# Placement
set place_density 0.60
set place_setup_margin 80
set port_buffer BUFx2_ASAP7_75t_R
set clock_gate_cells {ICGx1_ASAP7_75t_R}
set clock_gate_leads {230 120}

# Clock tree
set clock_estimate_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_max_skew 25
set cts_setup_margin 50
set groute_setup_margin 30
set route_setup_margin 10
# Hold is repaired on the routed and extracted top only, which the flow's
# final timing and sign-off read within 2 ps of each other (release 1.0: flow
# +5.8 ps, sign-off +7.2 ps), and the ECO stage mends what flat timing still
# finds. A margin of 5 ps then took 7,355 hold buffers where 15 ps took 11,311
# on the same clock, with the flow's final hold at +4.8 ps. Hold repair keeps
# each stage's setup margin, so that it leaves the fabric ports' setup.
set hold_margin 5
set hold_keeps_setup 1
# The constraints' hold uncertainty, to which the route stage adds the margin
set hold_uncertainty 8
# Global route estimates put the partitions' clock pins up to 40 ps apart and
# late against the top's registers, where extraction finds them within 4 ps,
# and hold repair there padded the fabric ports past their setup. Hold is
# repaired after the tree and on the extracted wires only.
set groute_hold_repair 0
# The tree stage's estimate puts the top's registers 16 to 30 ps earlier at
# the fast corner against the partitions' registers than routing and
# extraction do, so hold repair there padded the partitions' inputs with
# thousands of buffers that the routed clock does not need, and the route
# stage then padded the outputs that the routed clock does need. Hold is
# therefore repaired on the extracted wires only.
set cts_hold_repair 0
# Repaired in one round on the routed top, hold takes more buffers than the
# repair's default cap of a fifth, which stopped it with misses left.
set hold_max_buffer_percent 50
set early_clock_macros {}
set early_clock_pins {}
set early_clock_lead 0
set early_clock_buffer {}
set early_clock_candidates 0

# Clock trunk
# The trunk runs in the north strip, with a buffer at least every 100 um: the
# partitions' branches and leaves 6 um above their clock pins, the band clocks
# 9 um, the top's path 12 um and the feed 15 um.
set partition_clock_pin link_clk
set trunk_clock link_clk
set trunk_buffer BUFx16f_ASAP7_75t_R
set trunk_step 100.0
set trunk_heights {branches 6.0 bands 9.0 top 12.0 feed 15.0}
# The top's own tree hangs on a root buffer of its own through a branch and a
# leaf buffer, the branch as far east of the middle as the eastern partitions'
# branch (share 1) and the leaf the given share of the way from there to the
# tree's root, their nets drawn at the given multiple of the layer's width and
# spacing. Each root buffer's way to its branch takes repeaters; the top's
# way, 100 um longer to the east region, takes one more, and its leaf is a
# BUFx8: with the leaf a BUFx12 and one repeater the top's registers came
# out 7 to 15 ps before the partitions' (FF to SS), and with both changes
# 4.3 to 4.8 ps before at every corner (routed and extracted, run 028).
# Release 1.3's partition puts its registers 10 ps further behind its clock
# pin, and the tree builder made the top's own tree 25 ps shorter at SS, so
# with two repeaters the top's registers came 43 ps (SS) to 19 ps (FF) before
# the partitions'. A third repeater adds 37 ps at SS and 22 ps at FF (run 035).
set top_branch_share 1.0
set top_leaf_share 0.6
set top_wire_multiple 1
set root_repeaters 1
set top_repeaters 3
set top_leaf_buffer BUFx8_ASAP7_75t_R
# The partitions' views give the latest register's insertion delay, flat
# timing the mean over the registers: on the final partition of release 1.0
# the views put the registers 24.0 (slow), 15.0 (typical) and 9.8 ps (fast)
# later than flat timing does (clock arrivals of run 024 and the top's own
# timing on the same extraction); on the partition of run 027, whose clock
# gates stand at their registers, 29.8, 18.8 and 12.4 ps.
set partition_register_gap {slow 29.8 typical 18.8 fast 12.4}
# Trunk nets keep the layer's own width and spacing. Drawn at twice both, the
# six partition pins spread 11.8 to 12.8 ps at FF in three of five builds,
# against 3.1 to 3.3 ps in the two builds without the rule (run 028).
set trunk_wire_multiple 1
# Band chains take this buffer but for the last, which drives the band's
# registers.
set band_buffer BUFx16f_ASAP7_75t_R
# A stage band's chain is tried up to eight times, and grows by a buffer for
# every 20 ps that its registers arrive early at the fast corner. Routed and
# extracted, the bands' registers came out about 35 ps (fast) and 60 ps (slow)
# later against the partitions' registers than the estimate that the chain
# aims with, so it aims 35 ps early. A chain ends anywhere in the 20 ps above
# its aim: in release 1.1 the chains ended about 40 ps early at FF and came
# out level, and on release 1.3's partition an aim of 50 ps ended them 47 to
# 50 ps early and left the bands 58 ps (SS) and 24 ps (FF) before the
# partitions' registers. They aim 40 ps early (run 035).
set band_chain_trials 8
set band_buffer_delay 20.0
set band_fast_offset -40

# Routing
set clock_layers M6-M7
set routing_adjustment 0.25

# Views
set macro_lefs [list $::env(PNR_VIEWS)/rll_link.lef]
# Each corner reads the partition's view of that corner (%corner).
set macro_libs [list $::env(PNR_VIEWS)/rll_link_%corner.lib]

# ECO stage
# Flat hold over both levels is judged at the fast and slow corners in both
# modes, on the routed top, before fill. Endpoints under the target get delay
# on the top net into the pin where their worst path enters a partition. On
# the routed top of run 022 this flat timing read the same slack as flat
# timing on sign-off's netlists and extraction at every one of 667 endpoints,
# so the target only covers the nets that the stage itself routes. The window
# lists the endpoints just above the target, which are left alone. Setup
# through a mended pin keeps the route stage's margin on the top's own timing.
set eco_hold_target 2.0
set eco_hold_window 3.0
set eco_buffer BUFx2_ASAP7_75t_R
set eco_max_buffers_per_pin 4
set eco_setup_keep 10.0
# The SRAMs have a typical view only, so their delays get a derate of 10% in
# place of the 5% of the constraints, as in sign-off.
set typical_only_cells */fakeregfile_*
set typical_only_derate 0.10
