# Clock trunk of the partition row, and the top's own tree behind it
#
# The trunk runs in the north strip from the clock port to the middle of the
# row. There a root buffer drives two branch buffers, a pitch and a half to
# either side over the second and the fifth partition. Each branch drives
# three leaf buffers half a pitch away, and each leaf drives one partition's
# clock pin half a pitch away, so that every partition is reached through the
# same buffers over the same lengths of wire. The top's own tree, which the
# tree builder has made, hangs on the root through a chain of delay buffers,
# whose length sets the top's registers level with the partitions' registers.

source $::env(FLOW_DIR)/clock_latency.tcl
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_cells {}

proc trunk_cell {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

# The top's own registers, found while the tree builder's tree still hangs on
# the port
set top_registers [clock_registers $trunk_clock]

# Partition pins, west to east
set sinks [lsort -real -index 1 [lmap iterm $partition_clock_pins {
  lassign [$iterm getAvgXY] ok x y
  list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}]]
set pin_xs [lmap sink $sinks {lindex $sink 1}]
set pitch [expr {([lindex $pin_xs end] - [lindex $pin_xs 0]) / ([llength $pin_xs] - 1)}]
set centre [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2}]
set trunk_y [expr {[lindex $sinks 0 2] + $trunk_height}]

# Feed
# The port's net loses the tree builder's root buffers, which the delay chain
# drives instead, and gets the feed along the strip.
set port_net [[$block findBTerm $trunk_clock] getNet]
set tree_inputs [$port_net getITerms]
foreach iterm $tree_inputs {
  $iterm disconnect
}
lassign [[$block findBTerm $trunk_clock] getFirstPinLocation] ok port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set feed_start [expr {$port_x - $trunk_step / 2}]
set feed_count [expr {int(ceil(($feed_start - $centre) / $trunk_step))}]
set net $port_net
set taps [list $port_net $port_x]
for {set index 0} {$index < $feed_count} {incr index} {
  set x [expr {$feed_start - $index * ($feed_start - $centre) / $feed_count}]
  set net [trunk_cell clock_trunk_feed_$index $x $trunk_y $net]
  lappend taps $net $x
}

# Root, branches and leaves
# Beside each branch buffer the root also drives a band buffer, from which the
# pipeline stage bands of that side take their clock.
set root_net [trunk_cell clock_trunk_root $centre $trunk_y $net]
lappend taps $root_net $centre
set group [expr {[llength $sinks] / 2}]
set leaf_index 0
set band_taps {}
foreach side {west east} {
  set members [expr {$side eq "west" ? [lrange $sinks 0 [expr {$group - 1}]] : [lrange $sinks $group end]}]
  set branch_x [expr {([lindex $members 0 1] + [lindex $members end 1]) / 2}]
  set branch_net [trunk_cell clock_trunk_branch_$side $branch_x $trunk_y $root_net]
  lappend band_taps [trunk_cell clock_trunk_bands_$side $branch_x $trunk_y $root_net] $branch_x
  foreach sink $members {
    lassign $sink iterm pin_x
    if {abs($pin_x - $branch_x) > $pitch / 2} {
      set leaf_x [expr {($pin_x + $branch_x) / 2}]
    } elseif {$side eq "west"} {
      set leaf_x [expr {$branch_x - $pitch / 2}]
    } else {
      set leaf_x [expr {$branch_x + $pitch / 2}]
    }
    $iterm connect [trunk_cell clock_trunk_leaf_$leaf_index $leaf_x $trunk_y $branch_net]
    incr leaf_index
  }
}
global_connect
join_regions
detailed_placement
estimate_parasitics -placement

# Partition registers
# Their arrival is the clock pin's and the latest register's insertion delay
# that the partition's view gives at the pin's slew.
proc partition_arrival {scene} {
  set view [string map [list %corner $scene] [lindex $::macro_libs 0]]
  set sum 0.0
  foreach sink $::sinks {
    set pin [get_pins [[[lindex $sink 0] getInst] getName]/$::partition_clock_pin]
    set sum [expr {$sum + [clock_arrival $pin $scene] + [partition_insertion $view $::partition_clock_pin [clock_slew $pin $scene]]}]
  }
  expr {$sum / [llength $::sinks]}
}

# Offset of the top's registers from the partitions' at the slow and the fast
# corner
proc offsets {} {
  lmap scene {slow fast} {
    expr {[mean_arrival $::top_registers $scene] - [partition_arrival $scene]}
  }
}

# Pipeline stage clocks
# Each stage band hangs on the nearer band buffer through a chain of buffers
# along the strip. Hung on the leaves, the chains loaded the eastern leaves
# most, which put their partitions about 15 ps behind the others once routed.
# The chain starts at the fewest buffers that cover the way and grows, by the
# buffers that the shortfall asks for at the configured delay a buffer, until
# the band's registers arrive no earlier than the partitions' registers at the
# fast corner, for hold at the partition inputs. The bands come before the
# top's own chain, whose offset then counts their load on the trunk.
foreach region [dict keys $band_clock_pins] {
  set pins [dict get $band_clock_pins $region]
  set box [lindex [$region getBoundaries] 0]
  set band_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set band_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set source ""
  foreach {net x} $band_taps {
    set distance [expr {abs($x - $band_x)}]
    if {$source eq "" || $distance < $source_distance} {
      set source $net
      set source_distance $distance
      set source_x $x
    }
  }
  set band_length [expr {max(1, int(ceil($source_distance / $trunk_step)))}]
  set registers [lmap iterm $pins {get_pins [[$iterm getInst] getName]/CLK}]
  for {set trial 0} {$trial < $band_chain_trials} {incr trial} {
    set chain {}
    set net $source
    for {set index 0} {$index < $band_length} {incr index} {
      set x [expr {$source_x + ($index + 1) * ($band_x - $source_x) / $band_length}]
      set net [trunk_cell clock_band_[$region getName]_$index $x $band_y $net]
      lappend chain [lindex $trunk_cells end]
    }
    foreach iterm $pins {
      $iterm connect $net
    }
    join_regions
    detailed_placement
    estimate_parasitics -placement
    set band_slow [expr {[mean_arrival $registers slow] - [partition_arrival slow]}]
    set band_fast [expr {[mean_arrival $registers fast] - [partition_arrival fast]}]
    puts [format "trunk: %s on %s, %d buffers: %+.1f ps at the slow corner, %+.1f ps at the fast" \
      [$region getName] [$source getName] $band_length $band_slow $band_fast]
    if {$band_fast >= 0 || $trial == $band_chain_trials - 1} {
      break
    }
    foreach iterm $pins {
      $iterm disconnect
    }
    foreach inst $chain {
      set chain_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $chain_net
    }
    set trunk_cells [lrange $trunk_cells 0 end-$band_length]
    incr band_length [expr {max(1, int(ceil(-$band_fast / $band_buffer_delay)))}]
  }
}

# Delay chain
# The top's tree hangs on the trunk through a chain of buffers that runs along
# the strip to the tree builder's root buffers. Every net of the trunk from the
# port to the root is tried as the tap, with chains from the fewest buffers
# that cover the way upwards. The top's registers then arrive later with each
# buffer, and later still at the fast corner relative to the partitions, whose
# path holds more wire. Hold at the fabric ports needs them not much earlier
# than the partitions' registers at the fast corner, and setup as close as can
# be at the slow corner. Of the chains whose fast offset reaches the least
# offset of the configuration, the one with the least slow offset stays, and
# its last buffer is then trimmed to a smaller size where that keeps to the
# rule. The later the tap, the more of the way the two levels share, which the
# timer's derates spare.
proc build_chain {tap tap_x length last} {
  set net $tap
  for {set index 0} {$index < $length} {incr index} {
    set x [expr {$tap_x + ($index + 1) * ($::tree_x - $tap_x) / ($length + 1)}]
    set net [trunk_cell clock_trunk_delay_$index $x $::trunk_y $net]
  }
  [lindex $::trunk_cells end] swapMaster [[ord::get_db] findMaster $last]
  foreach iterm $::tree_inputs {
    $iterm connect $net
  }
  join_regions
  detailed_placement
  estimate_parasitics -placement
}

proc remove_chain {count} {
  foreach iterm $::tree_inputs {
    $iterm disconnect
  }
  foreach inst [lrange $::trunk_cells end-[expr {$count - 1}] end] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set ::trunk_cells [lrange $::trunk_cells 0 end-$count]
}

proc try_chain {tap tap_x length last} {
  build_chain $tap $tap_x $length $last
  lassign [offsets] slow fast
  remove_chain $length
  puts [format "trunk: tap %s, %d buffers, last %s: top's registers %+.1f ps at the slow corner, %+.1f ps at the fast" \
    [$tap getName] $length $last $slow $fast]
  list $tap $tap_x $length $last $slow $fast
}

proc better {candidate best} {
  lassign $candidate tap tap_x length last slow fast
  if {$best eq ""} {
    return 1
  }
  set best_fast [lindex $best 5]
  if {$fast >= $::trunk_fast_offset && $best_fast >= $::trunk_fast_offset} {
    return [expr {$slow < [lindex $best 4]}]
  }
  expr {$fast > $best_fast}
}

lassign [[[lindex $tree_inputs 0] getInst] getLocation] tree_x tree_y
set tree_x [expr {$tree_x / double($dbu)}]
set best ""
foreach {tap tap_x} $taps {
  set least [expr {max(1, int(ceil(abs($tree_x - $tap_x) / $trunk_step)))}]
  for {set length $least} {$length <= $least + $trunk_chain_extra} {incr length} {
    set candidate [try_chain $tap $tap_x $length $trunk_buffer]
    if {[better $candidate $best]} {
      set best $candidate
    }
    if {[lindex $candidate 5] >= $trunk_fast_offset} {
      break
    }
  }
}
lassign $best tap tap_x length
if {$length > 1} {
  foreach last $trunk_trim_buffers {
    set candidate [try_chain $tap $tap_x [expr {$length - 1}] $last]
    if {[better $candidate $best]} {
      set best $candidate
    }
  }
}
lassign $best tap tap_x length last slow fast
build_chain $tap $tap_x $length $last

global_connect
set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# Trunk wires
# Every net of the trunk is drawn wider than the layer's own, with more
# spacing, which lowers its resistance and keeps neighbours off it.
create_ndr -name clock_trunk -width "$clock_layers *$trunk_wire_multiple" -spacing "$clock_layers *$trunk_wire_multiple"
foreach net [concat [list $port_net] [lmap inst $trunk_cells {[$inst findITerm Y] getNet}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
estimate_parasitics -placement
puts [format "trunk: %d feed, 1 root, 2 branch, %d leaf and %d delay buffers from %s, top's registers %+.1f ps at the slow corner, %+.1f ps at the fast" \
  $feed_count [llength $sinks] $length [$tap getName] $slow $fast]
