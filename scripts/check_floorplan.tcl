# Floorplan and scan check of a placed partition, run in OpenROAD on its DEF

source $::env(PNR_TECH)/tech.tcl
source $::env(PNR_CFG)
read_lef $tech_lef
foreach lef $tech_cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A test case edits the design before the check.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc box {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization
# The outline is cut at 56% of the netlist after scan insertion, within 0.1
# points for the rounding to rows and sites. Layout then adds taps (about 0.7
# points), port buffers (about 1.1) and the repairs of placement, so the placed
# figure must lie between 55% and 61%. A higher one means that placement grew
# the netlist by over 3 points, and the outline must be derived again.
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {$utilization >= 55.0 && $utilization <= 61.0}] \
  [format "%.2f%% of a %s x %s um core (target %.0f%%, 55 to 61 after placement)" \
    $utilization [microns [$core dx]] [microns [$core dy]] [expr {100 * $target_utilization}]]

# Macros and pin channels
# Macros are paired by position, west to east. Within a pair the pins must face
# each other across the channel, read data at the south end for the replay
# SRAMs and at the north end for the receive SRAMs.
proc pin_centre {inst pattern} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] ok x y
      incr sum $y
      incr count
    }
  }
  expr {$count ? $sum / $count : 0}
}

set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set expected [list $replay_macro $replay_macro $replay_macro $replay_macro \
  $receive_macro $receive_macro $receive_macro $receive_macro]
set masters [lmap inst $ordered {[$inst getMaster] getName}]
result macro_order [expr {$masters eq $expected}] "west to east: [join $masters { }]"

set channels {}
foreach {west east} $ordered {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
  set facing 1
  foreach inst [list $west $east] side {east west} {
    set box [$inst getBBox]
    set pin_x [lindex [[$inst findITerm rclk] getAvgXY] 1]
    set pin_side [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? "east" : "west"}]
    if {$pin_side ne $side} {
      set facing 0
    }
  }
  result pin_channel [expr {$facing && abs($channel - $pin_channel) <= 0.5}] \
    [format "%s and %s face each other across %.2f um" [$west getName] [$east getName] $channel]
  lappend channels [list [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] \
    [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]]

  foreach inst [list $west $east] {
    set read_end [expr {[pin_centre $inst rdata_out*] < [pin_centre $inst wdata_in*] ? "south" : "north"}]
    set wanted [expr {[[$inst getMaster] getName] eq $replay_macro ? "south" : "north"}]
    result read_pins [expr {$read_end eq $wanted}] \
      "[$inst getName] ([$inst getOrient]) reads at the $read_end end of its pin edge, $wanted wanted"
  }
}

# Keep-outs
set intruders {}
set macro_boxes [lmap macro $macros {box $macro}]
foreach inst $cells {
  set cell_box [box $inst]
  foreach macro_box $macro_boxes {
    if {[overlaps $cell_box $macro_box]} {
      lappend intruders [$inst getName]
    }
  }
  foreach channel $channels {
    if {[overlaps $cell_box $channel]} {
      lappend intruders [$inst getName]
    }
  }
}
result keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells on a macro or in a pin channel [lrange $intruders 0 4]"

# Pin sides
# The stretches of edge are those that the floorplan gives each pin group.
set die_width [$die dx]
set middle [expr {$die_width / 2}]
set half_control [expr {round($control_width * $dbu / 2)}]
set margin [expr {round($core_margin * $dbu)}]
set stretches [dict create \
  north_west [list $margin [expr {$middle - $half_control}] [$die yMax]] \
  north_mid  [list [expr {$middle - $half_control}] [expr {$middle + $half_control}] [$die yMax]] \
  north_east [list [expr {$middle + $half_control}] [expr {$die_width - $margin}] [$die yMax]] \
  south_west [list $margin $middle [$die yMin]] \
  south_east [list $middle [expr {$die_width - $margin}] [$die yMin]]]
set grouped {}
foreach {group patterns} $pin_groups {
  lassign [dict get $stretches $group] start end edge
  set misplaced {}
  set count 0
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] && ![string match "$pattern\\\[*" $name]} {
        continue
      }
      if {[lsearch -exact $grouped $name] >= 0} {
        continue
      }
      lappend grouped $name
      incr count
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set on_edge [expr {[$box yMin] <= $edge && $edge <= [$box yMax]}]
      if {!$on_edge || $x < $start || $x > $end} {
        lappend misplaced $name
      }
    }
  }
  result pin_side [expr {[llength $misplaced] == 0 && $count > 0}] \
    "$group: $count pins, [llength $misplaced] off their stretch [lrange $misplaced 0 4]"
}
set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
set loose [lmap name $signal_ports {expr {[lsearch -exact $grouped $name] < 0 ? $name : [continue]}}]
result pin_groups [expr {[llength $loose] == 0}] "[llength $loose] ports in no group [lrange $loose 0 4]"

# Scan chains
# Each chain is traced from its scan input port through SI pins and any buffers
# or inverters to its scan output port.
proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}
proc is_synchronizer {inst} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
proc next_on_chain {net} {
  set front [list $net]
  set seen {}
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set on_chain [dict create]
set chains_ok 1
set lengths {}
set last_chain [expr {$scan_first_chain + [llength $scan_chain_clocks]}]
for {set chain $scan_first_chain} {$chain < $last_chain} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set end ""
  set last ""
  while {$net ne "NULL"} {
    set step [next_on_chain $net]
    if {[llength $step] == 0} {
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      break
    }
    dict set on_chain [$object getName] $chain
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  if {$end ne "$scan_out_port\[$chain\]"} {
    set chains_ok 0
    result scan_chain 0 "chain $chain stops after $length flops without reaching $scan_out_port\[$chain\]"
  } elseif {$last ne "" && [is_synchronizer $last]} {
    set chains_ok 0
    result scan_chain 0 "chain $chain ends on synchronizer flop [$last getName]"
  }
}
result scan_chains $chains_ok "[llength $scan_chain_clocks] chains of [join $lengths {, }] flops"

set missing {}
set synchronizers_on 0
foreach inst $cells {
  if {![is_flop $inst]} {
    continue
  }
  if {[is_synchronizer $inst]} {
    if {[dict exists $on_chain [$inst getName]]} {
      incr synchronizers_on
    }
  } elseif {![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
result scan_coverage [expr {[llength $missing] == 0 && $synchronizers_on == 0}] \
  "[dict size $on_chain] flops on chains, [llength $missing] others off them [lrange $missing 0 4], $synchronizers_on synchronizer flops on them"

# Routing layers
# Signals route on the level's layers from the technology set-up, and the grid
# stays within them with its pins on the top one.
lassign $tech_layers($design) signal_bottom signal_top
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $grid_top_layer} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] strap on [$layer getName]"
      }
    }
  }
}

# Signal wires, once routed, are read from the DEF text itself.
set channel [open $::env(CHECK_DEF)]
set text [read $channel]
close $channel
set nets_start [string first "\nNETS " $text]
if {$nets_start >= 0} {
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} [string range $text $nets_start end]] {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getRoutingLevel] > $top_level && [lsearch -exact $high "signal wire on $layer"] < 0} {
      lappend high "signal wire on $layer"
    }
  }
}
result routing_layers [expr {[llength $high] == 0 && $signal_top eq "M6" && $grid_top_layer eq "M6"}] \
  "signals $signal_bottom to $signal_top, grid pins on $grid_top_layer, [llength $high] shapes above [lrange $high 0 4]"

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
