# Scan chains and the scan enable tree, stitched by location

source $::env(FLOW_DIR)/load.tcl
set dbu [$block getDbUnitsPerMicron]

# First placement
global_placement -density $place_density

# Location order
# Points are cut into equal vertical strips by x. Each strip runs down its west
# half and back up its east half, so that both ends lie at the north edge, next
# to the scan ports.
proc strip_order {items strips} {
  set by_x [lsort -real -index 1 $items]
  set size [expr {double([llength $by_x]) / $strips}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $by_x [expr {int(round($strip * $size))}] [expr {int(round(($strip + 1) * $size)) - 1}]]
    set half [expr {[llength $members] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $members $half end]]
    lappend order [concat $down $up]
  }
  return $order
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {[llength [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]}}]] > 0} {
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

# Clock of a flop
# The clock net is followed back through clock gates and buffers to its port,
# which carries the clock's name.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: the clock of [$flop getName] reaches no port"
}

# Chains
set scan_masters [lsort -unique [dict values $tech_scan_twins]]
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    foreach pattern $synchronizer_patterns {
      if {[string match $pattern [$inst getName]]} {
        error "scan: synchronizer flop [$inst getName] is a scan flop"
      }
    }
    dict lappend flops [clock_port $inst] [inst_point $inst]
  }
}
set chain_orders {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set count [llength [lsearch -all -exact $scan_chain_clocks $clock]]
  if {![dict exists $flops $clock] || [llength [dict get $flops $clock]] < $count} {
    error "scan: too few scan flops on $clock for $count chains"
  }
  dict set chain_orders $clock [strip_order [dict get $flops $clock] $count]
  dict unset flops $clock
}
if {[dict size $flops] > 0} {
  error "scan: scan flops on clocks without a chain: [dict keys $flops]"
}

set chain $scan_first_chain
foreach clock $scan_chain_clocks {
  set members [lindex [dict get $chain_orders $clock] 0]
  dict set chain_orders $clock [lrange [dict get $chain_orders $clock] 1 end]
  set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    [$block findBTerm "$scan_in_port\[$chain\]"] connect $previous
  }
  foreach member $members {
    set flop [lindex $member 0]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$flop getName]"]
    }
    set previous [$output getNet]
  }

  # The RTL ties the scan output low. The port moves to the last flop, and the
  # tie cell and port buffer left without loads go.
  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old_net ne "NULL"} {
    remove_unloaded $old_net
  }
  puts "scan: chain $chain on $clock has [llength $members] flops"
  incr chain
}

# Scan enable tree
# Every scan enable pin, on flops and clock gates alike, is grouped by location
# into leaf buffers, the leaves into a middle level, and the middle buffers hang
# on one root buffer, which serves as the port's buffer.
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  lappend loads [concat [list $iterm] [lrange [inst_point [$iterm getInst]] 1 2]]
}
set leaf_master [[ord::get_db] findMaster $scan_leaf_buffer]
set middle_master [[ord::get_db] findMaster $scan_middle_buffer]

proc build_level {block master prefix points fanout} {
  set buffers {}
  set ordered [concat {*}[strip_order $points [expr {max(1, int(ceil(sqrt([llength $points] / double($fanout)))))}]]]
  for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
    set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    # A net never takes its buffer's name: netlist readers refuse the pair.
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set box [$buffer getBBox]
    lappend buffers [list [$buffer findITerm A] [$box xMin] [$box yMin]]
  }
  return $buffers
}

set leaves [build_level $block $leaf_master scan_enable_leaf $loads $scan_leaf_fanout]
set middles [build_level $block $middle_master scan_enable_middle $leaves $scan_middle_fanout]
set root [build_level $block $middle_master scan_enable_root $middles [llength $middles]]
[lindex $root 0 0] connect $scan_enable_net
global_connect
join_regions
# The tree's buffers are kept out of repair, unless the configuration lets
# repair buffer its nets, which at the top run along the whole row.
if {![info exists scan_enable_repair] || !$scan_enable_repair} {
  set_dont_touch [lmap name [get_cells scan_enable_*] {get_full_name $name}]
}
puts "scan: scan enable drives [llength $loads] pins through a root, [llength $middles] middle and [llength $leaves] leaf buffers"

save_stage
