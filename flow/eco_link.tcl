# Functional ECO on the final partition: the netlist edit of eco/, placed
# beside its loads and routed incrementally
#
# The edit names cells to add, pins to connect and cells to remove. Fill
# comes out, every cell of the final database is locked while the new cells
# are legalized, and only the nets whose pins changed lose their wires and
# are routed again. Fill and the supply connections then go back in.

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set reports $::env(PNR_REPORTS)
source $::env(ECO_EDIT)
set dbu [$block getDbUnitsPerMicron]

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_link: no cell $name"
  }
  return $inst
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Fill
remove_fillers

# Start cells
set start [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [cell_state $inst]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Edit
set touched {}
foreach {name master} $eco_cells {
  if {[$block findInst $name] ne "NULL"} {
    error "eco_link: $name is taken"
  }
  make_instance $name $master
}
foreach net $eco_nets {
  make_net $net
}
foreach {name pin net} $eco_connections {
  set iterm [[inst_named $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_link: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    disconnect_pin [$old getName] $name/$pin
  }
  if {![connect_pin $net $name/$pin]} {
    error "eco_link: $name/$pin could not join $net"
  }
  lappend touched $net
}

# Dead cells
# A cell may only be removed where the edit has left its outputs without a
# load, other than cells removed with it. Its nets count as touched.
foreach name $eco_removed {
  foreach iterm [[inst_named $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend touched [$net getName]
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getInst] getName] ni $eco_removed} {
        error "eco_link: $name is not dead, its net [$net getName] reaches [[$load getInst] getName]"
      }
    }
    if {[$net getBTermCount]} {
      error "eco_link: $name is not dead, its net [$net getName] reaches a port"
    }
  }
}
foreach name $eco_removed {
  delete_instance $name
}
set touched [lsort -unique $touched]

# Placement of the new cells
# Each new cell starts at the middle of the pins that it drives and is
# legalized to the nearest free site, with every start cell locked.
set added {}
foreach {name master} $eco_cells {
  set inst [inst_named $name]
  lappend added $inst
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        set box [$load getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  if {![llength $xs]} {
    error "eco_link: $name drives nothing"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    $inst setPlacementStatus LOCKED
  }
}
join_regions
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose

# Routing
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top

# Nets that the router leaves with violations are routed again with the
# retry seeds of the configuration, as in the route stage.
proc violation_nets {} {
  set channel [open $::reports/eco_drc.rpt]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {set name}]]
  close $channel
  return $names
}
foreach seed [expr {[info exists route_retry_seeds] ? $route_retry_seeds : {}}] {
  set names [violation_nets]
  if {$names eq ""} {
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend touched $name
    }
  }
  puts "eco_link: seed $seed for [llength $names] nets with violations"
  detailed_route -or_seed $seed -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
}
set channel [open $reports/eco_drc.rpt]
set drc [string trim [read $channel]]
close $channel
if {$drc ne ""} {
  error "eco_link: the router left [regexp -all -line {^\s*violation type:} $drc] violations, see $reports/eco_drc.rpt"
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    error "eco_link: $name has no wires after routing"
  }
}

# Fill and supplies
filler_placement $tech_fill_cells
global_connect
check_placement -verbose
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco_link: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Start cells against the final database
# Fill aside, a start cell may only be gone where the edit removes it, and
# none may move or change its master.
set moved {}
set gone {}
dict for {name state} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $eco_removed} {
      lappend gone $name
    }
  } elseif {[cell_state $inst] ne $state} {
    lappend moved $name
  }
}
if {[llength $moved] || [llength $gone]} {
  error "eco_link: start cells moved ([llength $moved]: [lrange $moved 0 9]) or removed ([llength $gone]: [lrange $gone 0 9])"
}

set report [open $reports/eco_link.rpt w]
puts $report "cells added: [llength $added] ([join [lmap inst $added {string cat [$inst getName] " " [[$inst getMaster] getName]}] {, }])"
puts $report "cells removed: [llength $eco_removed] ($eco_removed)"
puts $report "nets with new pins, routed again: [llength $touched] ([join [lsort -unique $touched] {, }])"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "%s at (%.3f, %.3f) um, %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $report

# The database and DEF are written ahead of extraction, which drops the
# router's patches, and ahead of the design rule check, whose markers would
# go into the database.
save_stage

# Design rules over the whole partition, fill included
drt::check_drc -output_file $reports/eco_check_drc.rpt
set channel [open $reports/eco_check_drc.rpt]
set drc [string trim [read $channel]]
close $channel
if {$drc ne ""} {
  error "eco_link: the final database breaks design rules, see $reports/eco_check_drc.rpt"
}

# Timing through the new cells on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set through [get_pins [lmap inst $added {string cat [$inst getName] /*}]]
use_mode func
tee -file $reports/eco_timing.rpt [list report_checks -through $through -path_delay max -format full_clock_expanded]
tee -append -file $reports/eco_timing.rpt [list report_checks -through $through -path_delay min -format full_clock_expanded]
set setup [get_property [lindex [find_timing_paths -through $through -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -through $through -path_delay min] 0] slack]
puts [format "eco_link: %d cells added, %d removed, %d nets routed again; through the new cells setup %.1f ps, hold %.1f ps" \
  [llength $added] [llength $eco_removed] [llength [lsort -unique $touched]] $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "eco_link: the changed cone misses timing (setup $setup ps, hold $hold ps) and needs repair"
}
