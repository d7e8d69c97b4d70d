# Clock trunk of the partition row, and the top's own tree behind it
#
# The trunk runs in the north strip from the clock port to the middle of the
# row. There the feed drives a root buffer for each side's branch, for each
# side's band clocks and for the top's own tree. Each branch buffer, a pitch
# and a half to either side over the second and the fifth partition, drives
# three leaf buffers half a pitch away, and each leaf drives one partition's
# clock pin half a pitch away, so that every partition is reached through the
# same buffers over the same lengths of wire. The top's own tree, which the
# tree builder has made, hangs on its root buffer through a branch and a leaf
# buffer of the same kind, so that the top's registers follow the partitions'
# registers at every corner.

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
set trunk_y [expr {[lindex $sinks 0 2] + [dict get $trunk_heights branches]}]
set bands_y [expr {[lindex $sinks 0 2] + [dict get $trunk_heights bands]}]
set top_y [expr {[lindex $sinks 0 2] + [dict get $trunk_heights top]}]
set feed_y [expr {[lindex $sinks 0 2] + [dict get $trunk_heights feed]}]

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
  set net [trunk_cell clock_trunk_feed_$index $x $feed_y $net]
  lappend taps $net $x
}

# Root, branches and leaves
# The partitions' branches and leaves, the band clocks, the top's path and the
# feed each run along a line of their own in the strip, so that no two of
# them meet for the same tracks; sharing one line, the eastern nets, four
# against the western two, were pushed onto M4 in places and came out up to
# 13 ps later.
# At the middle of the row the feed's last net drives one root buffer for each
# branch, for each side's band clocks and for the top's own tree, side by side,
# so that each long wire from the root has one driver and one load. On one net,
# the root's four loads had 150 ps of slew at SS and the eastern branch 4 ps of
# extra wire, which put the eastern partitions 10 to 14 ps behind.
# A root buffer and the repeaters that split its way to the branch evenly
proc root_line {name x0 x1 y input {repeaters ""}} {
  if {$repeaters eq ""} {
    set repeaters $::root_repeaters
  }
  set net [trunk_cell $name $x0 $y $input]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / ($repeaters + 1.0)}]
    set net [trunk_cell ${name}_$index $x $y $net]
  }
  return $net
}

set group [expr {[llength $sinks] / 2}]
set leaf_index 0
set band_taps {}
foreach side {west east} {
  set members [expr {$side eq "west" ? [lrange $sinks 0 [expr {$group - 1}]] : [lrange $sinks $group end]}]
  set branch_x [expr {([lindex $members 0 1] + [lindex $members end 1]) / 2}]
  set branch_root [root_line clock_trunk_root_$side $centre $branch_x $trunk_y $net]
  set branch_net [trunk_cell clock_trunk_branch_$side $branch_x $trunk_y $branch_root]
  set bands_root [root_line clock_trunk_root_bands_$side $centre $branch_x $bands_y $net]
  lappend band_taps [trunk_cell clock_trunk_bands_$side $branch_x $bands_y $bands_root] $branch_x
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
set east_branch_x $branch_x

# The top's own tree
# The tree builder's root buffer moves to the middle of the buffers it drives.
# It hangs on a root buffer of its own through a branch and a leaf buffer, the
# branch as far east of the middle as the eastern partitions' branch (share 1)
# and the leaf the configured share of the way from there to the tree's root,
# so that its cells and wire share follow the partitions' path at every
# corner. Its nets may be drawn wider than the trunk's.
set tree_xs {}
foreach iterm $tree_inputs {
  set inst [$iterm getInst]
  set xs {}
  set ys {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] || [$load isClocked]} {
      lassign [$load getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  lassign [$inst getLocation] x y
  lappend tree_xs [expr {$x / double($dbu)}]
}
set tree_x [expr {[tcl::mathop::+ {*}$tree_xs] / [llength $tree_xs]}]
set top_branch_x [expr {$centre + ($east_branch_x - $centre) * $top_branch_share}]
set top_root [root_line clock_trunk_root_top $centre $top_branch_x $top_y $net $top_repeaters]
set top_branch [trunk_cell clock_trunk_branch_top $top_branch_x $top_y $top_root]
set top_leaf_x [expr {$top_branch_x + ($tree_x - $top_branch_x) * $top_leaf_share}]
set top_leaf [trunk_cell clock_trunk_leaf_top $top_leaf_x $top_y $top_branch]
[lindex $trunk_cells end] swapMaster [[ord::get_db] findMaster $top_leaf_buffer]
set top_nets [list $top_root $top_branch $top_leaf]
foreach iterm $tree_inputs {
  $iterm connect $top_leaf
}
global_connect
join_regions
detailed_placement
estimate_parasitics -placement

# Partition registers
# Their arrival is the clock pin's and the insertion delay that the partition's
# view gives at the pin's slew. The view's figure is the latest register's;
# flat timing counts the mean over the registers, which the measured gap of
# the configuration brings it to.
proc partition_arrival {scene} {
  set view [string map [list %corner $scene] [lindex $::macro_libs 0]]
  set sum 0.0
  foreach sink $::sinks {
    set pin [get_pins [[[lindex $sink 0] getInst] getName]/$::partition_clock_pin]
    set sum [expr {$sum + [clock_arrival $pin $scene] + [partition_insertion $view $::partition_clock_pin [clock_slew $pin $scene]]}]
  }
  expr {$sum / [llength $::sinks] - [dict get $::partition_register_gap $scene]}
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
# the band's registers arrive no earlier than the configured offset from the
# partitions' registers at the fast corner, on the placement estimate.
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
      if {$index < $band_length - 1} {
        [lindex $chain end] swapMaster [[ord::get_db] findMaster $band_buffer]
      }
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
    if {$band_fast >= $band_fast_offset || $trial == $band_chain_trials - 1} {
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
    incr band_length [expr {max(1, int(ceil(($band_fast_offset - $band_fast) / $band_buffer_delay)))}]
  }
}

global_connect
set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# Trunk wires
# Every net of the trunk is drawn wider than the layer's own, with more
# spacing, which lowers its resistance and keeps neighbours off it.
set ndr_layers [string map {- :} $clock_layers]
create_ndr -name clock_trunk -width "$ndr_layers *$trunk_wire_multiple" -spacing "$ndr_layers *$trunk_wire_multiple"
create_ndr -name clock_trunk_top -width "$ndr_layers *$top_wire_multiple" -spacing "$ndr_layers *$top_wire_multiple"
foreach net [concat [list $port_net] [lmap inst $trunk_cells {[$inst findITerm Y] getNet}]] {
  assign_ndr -ndr [expr {$net in $top_nets ? "clock_trunk_top" : "clock_trunk"}] -net [$net getName]
}
estimate_parasitics -placement
lassign [offsets] slow fast
puts [format "trunk: %d feed, 5 root, 3 branch, 2 band and %d leaf buffers, top's registers %+.1f ps at the slow corner, %+.1f ps at the fast (placement estimate)" \
  $feed_count [expr {[llength $sinks] + 1}] $slow $fast]
