# Global and detailed routing, with repair on global routes

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set reports $::env(PNR_REPORTS)

# Global route
set_global_routing_layer_adjustment $signal_bottom-$signal_top $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $reports/route_congestion.rpt

# Repair on global routes
# Setup repair aims past zero by the global route margin.
estimate_parasitics -global_routing
repair_design
use_mode func
repair_timing -setup -setup_margin $groute_setup_margin -skip_size_down -skip_vt_swap
# Hold is repaired here unless the configuration leaves it to the extracted
# wires. Where it asks, hold repair keeps the stage's setup margin, as after
# the tree.
set keep_setup [expr {[info exists hold_keeps_setup] && $hold_keeps_setup}]
if {![info exists groute_hold_repair] || $groute_hold_repair} {
  use_mode flow
  repair_timing -hold -hold_margin $hold_margin {*}[expr {$keep_setup ? [list -setup_margin $groute_setup_margin] : {}}]
}
join_regions
detailed_placement
check_placement -verbose
global_connect
global_route -verbose

# Congestion map
# Usage and capacity of every gcell on each signal layer, in tracks, as the
# detailed router gets them.
set map_layers {}
set bottom_level [[$tech findLayer $signal_bottom] getRoutingLevel]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $bottom_level && $level <= $top_level} {
    lappend map_layers $layer
  }
}
set dbu [$block getDbUnitsPerMicron]
set gcells [$block getGCellGrid]
set edges_x [concat [$gcells getGridX] [[$block getDieArea] xMax]]
set edges_y [concat [$gcells getGridY] [[$block getDieArea] yMax]]
set map [open $reports/groute_congestion.tsv w]
set header {x0_um y0_um x1_um y1_um}
foreach layer $map_layers {
  lappend header [$layer getName]_usage [$layer getName]_capacity
}
puts $map [join $header "\t"]
for {set i 0} {$i < [llength $edges_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $edges_y] - 1} {incr j} {
    set row [lmap edge [list [lindex $edges_x $i] [lindex $edges_y $j] [lindex $edges_x $i+1] [lindex $edges_y $j+1]] {
      format %.3f [expr {$edge / double($dbu)}]
    }]
    foreach layer $map_layers {
      lappend row [format %g [$gcells getUsage $layer $i $j]] [format %g [$gcells getCapacity $layer $i $j]]
    }
    puts $map [join $row "\t"]
  }
}
close $map

estimate_parasitics -global_routing
tee -file $reports/groute_summary.rpt {report_worst_slack -min}
use_mode func
tee -append -file $reports/groute_summary.rpt {report_worst_slack -max}
tee -append -file $reports/groute_summary.rpt {report_tns}
tee -append -file $reports/groute_summary.rpt {report_design_area}
tee -file $reports/groute_timing.rpt {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded}
write_endpoint_slacks $reports/groute_endpoints.txt

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top

# Repair on extracted wires
# Estimates before routing miss by a few tens of picoseconds either way, on
# long adder chains for setup and on the SRAM inputs for hold at the fast
# corner. Both are repaired once more on the routed wires, and the changed
# nets are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -skip_size_down -skip_vt_swap
use_mode flow
repair_timing -hold -hold_margin $hold_margin {*}[expr {$keep_setup ? [list -setup_margin $route_setup_margin] : {}}]
join_regions
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top

# Nets left with violations
# The router can return the same faulty way into a pin however often it is
# asked, as on a replay SRAM's write data pin. Where the settings give retry
# seeds, the signal nets named in the violations lose their wires and are
# routed again with the next seed, which moves them. A clean route is left as
# it is.
set retry_seeds [expr {[info exists route_retry_seeds] ? $route_retry_seeds : {}}]
foreach seed $retry_seeds {
  set channel [open $reports/route_drc.rpt]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {set name}]]
  close $channel
  if {$names eq ""} {
    break
  }
  set unrouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "route: seed $seed for $unrouted nets with violations"
  detailed_route -or_seed $seed -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
}

save_stage
