# Global and detailed routing, with repair on global routes

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set reports $::env(PNR_REPORTS)

# Global route
set_global_routing_layer_adjustment $signal_bottom-$signal_top $routing_adjustment
if {[info exists routing_layer_adjustments]} {
  foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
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
  repair_timing -hold -hold_margin $hold_margin {*}[hold_buffer_limit] {*}[expr {$keep_setup ? [list -setup_margin $groute_setup_margin] : {}}]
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
# With a margin of 0 or more, the router's hold repair also pads ends that
# already meet it, and judges the ends whose clocks part at the trunk's feed
# as if they shared none of it (19.5 ps at the fast corner). On release 1.1
# that put one to three buffers on 1,488 of the 1,632 phy outputs, which met
# the margin by 9 to 22 ps without them. Where the settings give the
# constraints' hold uncertainty, the margin is therefore added to it for this
# repair, which aims just under 0.
use_mode flow
set route_hold_margin $hold_margin
if {[info exists hold_uncertainty]} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $hold_margin + 0.01}] $clock
  }
  set route_hold_margin -0.01
}
repair_timing -hold -hold_margin $route_hold_margin {*}[hold_buffer_limit] {*}[expr {$keep_setup ? [list -setup_margin $route_setup_margin] : {}}]
if {[info exists hold_uncertainty]} {
  use_mode flow
}
join_regions
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top

# Buffers on macro pins left with violations
# Repair can leave a buffer that drives a macro pin on the far side of the
# macro. Its wire then comes back over the macro and down beside the macro's
# supply at the pin, and the router gives the same markers with every seed.
# Where the settings ask, such a buffer is moved out to the pin's edge and
# legalized there, and the nets of the cells that moved are routed again.
# A tie cell on a macro pin's net left with violations is moved there
# wherever it stands, where the settings ask, since it has no input wire that
# the move could lengthen.
if {[info exists buffers_at_macro_pins] && $buffers_at_macro_pins} {
  set channel [open $reports/route_drc.rpt]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {set name}]]
  close $channel
  set edge_offset [expr {round(2.0 * $dbu)}]
  set moves {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength $sinks] != 1} {
      continue
    }
    set driver [[lindex $drivers 0] getInst]
    set macro [[lindex $sinks 0] getInst]
    set master [$driver getMaster]
    if {![[$macro getMaster] isBlock] || [$master isBlock] || [$driver getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        if {[$mterm getIoType] eq "INPUT"} {
          incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
          incr outputs
        }
      }
    }
    set tie [expr {$inputs == 0 && $outputs == 1 && [info exists ties_at_macro_pins] && $ties_at_macro_pins}]
    if {!$tie && ($inputs != 1 || $outputs != 1)} {
      continue
    }

    # Edge of the pin and side of the driver
    set box [$macro getBBox]
    set pin [[lindex $sinks 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set gaps [list \
      west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
      south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $edge {
      west {
        set far [expr {$x + $width / 2 > $centre_x}]
        set target [list [expr {[$box xMin] - $edge_offset - $width}] [expr {$pin_y - $height / 2}]]
      }
      east {
        set far [expr {$x + $width / 2 < $centre_x}]
        set target [list [expr {[$box xMax] + $edge_offset}] [expr {$pin_y - $height / 2}]]
      }
      south {
        set far [expr {$y + $height / 2 > $centre_y}]
        set target [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $edge_offset - $height}]]
      }
      north {
        set far [expr {$y + $height / 2 < $centre_y}]
        set target [list [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $edge_offset}]]
      }
    }
    if {$far || $tie} {
      lappend moves $driver $target
      puts "route: [$driver getName] to the $edge edge of [$macro getName]"
    }
  }

  if {[llength $moves] > 0} {
    global_route -start_incremental
    foreach {inst target} $moves {
      $inst setLocation {*}$target
    }
    join_regions
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt \
      -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
  }
}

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
