# rll_top constraints (ps, fF), for the modes func and shift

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
    error "rll_top.sdc: unknown mode $mode"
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

# fabric clock
if {$mode eq "shift"} {
    set fab_period 10000
} else {
    set fab_period 2000
}
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# clock crossings
# The register crossing holds address and data stable while its request is high, and request
# and acknowledge each pass a two-flop synchronizer. A bound of one link clock keeps every
# crossing path well inside the two clocks that the synchronizers take.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks link_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks link_clk]
# the acknowledge and read data on the way back, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks fab_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks fab_clk]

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

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival link_clk]
set fab_outside [at_mean_arrival fab_clk]

# The data inputs' hold budgets are 0 in every mode. Flat timing counts them from the mean clock
# arrival over the registers of both levels, which comes 26 ps earlier at FF than that of the
# top's own registers, and so reads less hold slack at the partitions' inputs than the top does.
# The layout flow's ECO stage mends the pins that flat timing finds short, one by one, in place
# of a margin on every input.
set input_min 0

# PHY interfaces
set_input_delay {*}$link_outside -max 350 [get_ports -filter "direction == input" phy*]
set_input_delay {*}$link_outside -min $input_min [get_ports -filter "direction == input" phy*]
set_output_delay {*}$link_outside -max 350 [get_ports -filter "direction == output" phy*]
set_output_delay {*}$link_outside -min 0 [get_ports -filter "direction == output" phy*]

# fabric flit ports
# They pass through a port buffer straight to the partitions' pins, and their budget counts from
# the top's mean register arrival like every port's. The trunk keeps the top's registers level
# with the partitions' registers, so that the partitions' 540 ps covers the 500 ps and the stub.
set fabric_inputs [get_ports {fab*_tx_valid fab*_tx_payload* fab*_rx_ready*}]
set fabric_outputs [get_ports {fab*_tx_ready* fab*_rx_valid fab*_rx_payload*}]
set_input_delay {*}$link_outside -max 500 $fabric_inputs
set_input_delay {*}$link_outside -min $input_min $fabric_inputs
set_output_delay {*}$link_outside -max 500 $fabric_outputs
set_output_delay {*}$link_outside -min 0 $fabric_outputs

# AHB-Lite register port
set_input_delay {*}$fab_outside -max 1000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fab_outside -min $input_min [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fab_outside -max 1000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fab_outside -min 0 [get_ports -filter "direction == output" ahb_*]

# Resets are asserted at any time, so no register launches them and their delay counts from the
# clock edge at the pin. Counted from a register's arrival, about 1.1 ns at SS, the bound below
# was spent before the pin. Each is given its own clock so that no input lacks a delay, and the
# bound replaces the clocked check.
set_input_delay -clock link_clk 0 [get_ports link_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
# asynchronous reset inputs, bounded like the clock crossings
set_max_delay 1000 -ignore_clock_latency -from [get_ports {link_rst_n fab_rst_n}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {link_rst_n fab_rst_n}]

# The leader strap is static and enters through a two-flop synchronizer. It is given the link
# clock so that no input lacks a delay, and the bound below replaces the clocked check. The delay
# counts from the clock port and not from the registers' clock arrival, since the bound ignores
# clock latency and that arrival would be charged to the path.
set_input_delay -clock link_clk 0 [get_ports link_leader*]
# static input into a synchronizer, bounded like the clock crossings
set_max_delay 1000 -ignore_clock_latency -from [get_ports link_leader*]
# no hold check on a static input
set_false_path -hold -from [get_ports link_leader*]

# Scan chains 0 to 51 shift on the link clock and chain 52 on the fabric clock. In shift the
# tester takes 3 ns each way. In func the partitions' chains get the partitions' budget of
# 500 ps less the 40 ps of the port buffer and stub.
if {$mode eq "shift"} {
    set scan_budget 3000
} else {
    set scan_budget 460
}
set link_scan_inputs {}
set link_scan_outputs {}
for {set chain 0} {$chain < 52} {incr chain} {
    lappend link_scan_inputs "scan_in\[$chain\]"
    lappend link_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$link_outside -max $scan_budget [get_ports $link_scan_inputs]
set_input_delay {*}$link_outside -min $input_min [get_ports $link_scan_inputs]
set_output_delay {*}$link_outside -max $scan_budget [get_ports $link_scan_outputs]
set_output_delay {*}$link_outside -min 0 [get_ports $link_scan_outputs]
set_input_delay {*}$fab_outside -max $scan_budget [get_ports {scan_in[52]}]
set_input_delay {*}$fab_outside -min $input_min [get_ports {scan_in[52]}]
set_output_delay {*}$fab_outside -max $scan_budget [get_ports {scan_out[52]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[52]}]

# In the layout flow scan_en and test_mode are timed on the link clock.
if {$mode eq "flow"} {
    set_input_delay {*}$link_outside -max 500 [get_ports {scan_en test_mode}]
    set_input_delay {*}$link_outside -min 0 [get_ports {scan_en test_mode}]
}
