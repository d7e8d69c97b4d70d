# rll_link constraints (ps, fF), for the modes func and shift

# SIGNOFF_MODE picks the mode. The layout flow may give "flow", which times func and leaves
# scan_en and test_mode free, so that repair also sees the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift flow}} {
    error "rll_link.sdc: unknown mode $mode"
}

# link clock
if {$mode eq "shift"} {
    set link_period 10000
} else {
    set link_period 1000
}
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# SRAM clock pins
# The SRAM clocks arrive 60 ps ahead of the registers once the tree is built. Until then
# the latency is set here, so that placement already sees the setup that write paths lose.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
    set_clock_latency -60 [get_pins -of_objects $sram_cells -filter "name =~ *clk"]
}

# test mode pins
if {$mode eq "func"} {
    # functional mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: resets act
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # scan shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # scan shift: the synchronized resets are held off
    set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays and setup checks get 10%.
set sram_lib_cells [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $sram_lib_cells
set_timing_derate -late 1.10 -cell_delay $sram_lib_cells
set_timing_derate -late 1.10 -cell_check $sram_lib_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival link_clk]

# PHY interface: the top's 350 ps and 40 ps for its port buffer and stub
set_input_delay {*}$link_outside -max 390 [get_ports -filter "direction == input" phy_*]
set_input_delay {*}$link_outside -min 0 [get_ports -filter "direction == input" phy_*]
set_output_delay {*}$link_outside -max 390 [get_ports -filter "direction == output" phy_*]
set_output_delay {*}$link_outside -min 0 [get_ports -filter "direction == output" phy_*]

# fabric flit ports: the top's 500 ps and 40 ps for its port buffer and stub
set fabric_inputs [get_ports {fab_tx_valid fab_tx_payload* fab_rx_ready*}]
set fabric_outputs [get_ports {fab_tx_ready* fab_rx_valid fab_rx_payload*}]
set_input_delay {*}$link_outside -max 540 $fabric_inputs
set_input_delay {*}$link_outside -min 0 $fabric_inputs
set_output_delay {*}$link_outside -max 540 $fabric_outputs
set_output_delay {*}$link_outside -min 0 $fabric_outputs

# Coordinator, events, settings and reset run from and to pipeline registers at the top,
# so the link clock period is split evenly between the two levels.
set coordinator_inputs [get_ports {rst_n pm_grant_tgl pm_grant_width* pm_min_width* cfg_*}]
set coordinator_outputs [get_ports {pm_done_tgl pm_width* pm_min_ack* pm_busy pm_wake_req ev_*}]
set_input_delay {*}$link_outside -max 500 $coordinator_inputs
set_input_delay {*}$link_outside -min 0 $coordinator_inputs
set_output_delay {*}$link_outside -max 500 $coordinator_outputs
set_output_delay {*}$link_outside -min 0 $coordinator_outputs

# Scan chains run straight from and to the top's ports. In shift the tester takes 3 ns each
# way and the top 40 ps more. In func they get the budget of the other north pins.
if {$mode eq "shift"} {
    set scan_budget 3040
} else {
    set scan_budget 500
}
set_input_delay {*}$link_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$link_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$link_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$link_outside -min 0 [get_ports scan_out*]

# In the layout flow scan_en and test_mode are timed like the other north pins.
if {$mode eq "flow"} {
    set_input_delay {*}$link_outside -max 500 [get_ports {scan_en test_mode}]
    set_input_delay {*}$link_outside -min 0 [get_ports {scan_en test_mode}]
}
