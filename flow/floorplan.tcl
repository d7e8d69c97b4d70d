# Outline, macros, keep-outs, taps and pins

source $::env(FLOW_DIR)/load.tcl
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $tech_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Area after scan insertion
# The flops are swapped for their scan twins only after this stage, so each
# is counted here at its twin's size.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# A partition's core holds its cells and macros at the target utilization. It
# is as high as the top's row allows, unless the SRAM band then does not fit
# across, in which case the band sets the width and the height follows. The top
# stacks the south strip, the partition row and the north strip, and takes the
# width of its east region from its own cells.
switch $macro_layout {
  sram_band {
    set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
    set pair_masters {}
    foreach {macro pairing} $sram_pairs {
      lappend pair_masters {*}[lrepeat [lindex $pairing 0] $macro]
    }
    set band_width [expr {([llength $pair_masters] + 1) * $pair_gap}]
    foreach macro $pair_masters {
      set band_width [expr {$band_width + 2 * [[[ord::get_db] findMaster $macro] getWidth] / double($dbu) + $pin_channel}]
    }
    set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
    if {$core_area / $core_height < $band_width} {
      set core_height [expr {round($core_area / $band_width / $row_height) * $row_height}]
    }
    set core_width [expr {$core_area / $core_height}]
  }
  partition_row {
    set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition_macro" *] {get_full_name $cell}]]
    set partition_master [[ord::get_db] findMaster $partition_macro]
    set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
    set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
    set south_rows [expr {ceil($south_strip / $row_height)}]
    set north_rows [expr {ceil($north_strip / $row_height)}]
    set row_y [expr {$core_margin + $south_rows * $row_height}]
    set core_height [expr {($south_rows + $north_rows) * $row_height + ceil($partition_height / $row_height) * $row_height}]
    set east_width [expr {$cell_area / $east_utilization / $partition_height}]
    set core_width [expr {[llength $partitions] * ($partition_width + $partition_channel) + $partition_channel + $east_width}]
  }
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# A partition that the top has already placed keeps its outline, so that its
# LEF size and pins do not move when a small RTL change shifts its cell area.
# The cells must still fit at the target utilization. A released top keeps
# its outline too, while its east region stays within the utilization that
# the settings allow for a held outline.
if {[info exists held_core_size]} {
  lassign $held_core_size held_width held_height
  if {$macro_layout eq "partition_row"} {
    set held_east [expr {$held_width - [llength $partitions] * ($partition_width + $partition_channel) - $partition_channel}]
    set east_held_utilization [expr {$cell_area / ($held_east * $partition_height)}]
    puts [format "floorplan: held outline, east region %.2f um wide at %.1f%% utilization" $held_east \
      [expr {100.0 * $east_held_utilization}]]
    if {$east_held_utilization > $east_utilization_held_most} {
      error [format "floorplan: the held core of %.2f x %.2f um puts the east region at %.1f%%, over %.1f%%" \
        $held_width $held_height [expr {100.0 * $east_held_utilization}] [expr {100.0 * $east_utilization_held_most}]]
    }
  } else {
    set needed_area [expr {($cell_area + $macro_area) / $target_utilization}]
    if {$held_width * $held_height < $needed_area} {
      error [format "floorplan: the held core of %.2f x %.2f um is smaller than the %.1f um2 that the cells need" \
        $held_width $held_height $needed_area]
    }
  }
  set core_width [expr {round($held_width / $site_width) * $site_width}]
  set core_height [expr {round($held_height / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_top [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $tech_site \
  -die_area [list 0 0 $die_width $die_top] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_layers
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_top \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAM band
# A pair is two macros with their pin edges facing across the pin channel, in
# the orientations that the configuration gives. Pairs are taken in name order.
set channels {}
if {$macro_layout eq "sram_band"} {
  set pairs {}
  foreach {macro pairing} $sram_pairs {
    lassign $pairing count west_orient east_orient
    set names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $macro" *] {get_full_name $cell}]]
    if {[llength $names] != 2 * $count} {
      error "floorplan: expected [expr {2 * $count}] $macro, found [llength $names]"
    }
    foreach {west east} $names {
      lappend pairs [list $west $west_orient $east $east_orient]
    }
  }

  set band_y [expr {$core_margin + $band_centre * $core_height}]
  set pair_widths {}
  foreach pair $pairs {
    set master [[$block findInst [lindex $pair 0]] getMaster]
    lappend pair_widths [expr {2 * [$master getWidth] / double($dbu) + $pin_channel}]
  }
  set gap [expr {($core_width - [tcl::mathop::+ {*}$pair_widths]) / ([llength $pairs] + 1)}]

  # The macro pins on a pin edge are reached by vias to the layer above just
  # outside it, which a core strap of that layer on the edge blocks. A pair
  # therefore moves by whole sites until both its pin edges lie at least the
  # clearance from a strap centre.
  lassign [lsearch -inline -index 0 $core_straps $pin_strap_layer] strap_layer strap_width strap_spacing strap_pitch strap_offset
  set strap_origin [expr {$core_margin + $strap_offset}]
  proc strap_distance {x} {
    set phase [expr {fmod($x - $::strap_origin, $::strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $::strap_pitch}]
    }
    expr {min($phase, $::strap_pitch - $phase)}
  }

  set x [expr {$core_margin + $gap}]
  foreach pair $pairs pair_width $pair_widths {
    set west_width [expr {[[[$block findInst [lindex $pair 0]] getMaster] getWidth] / double($dbu)}]
    set west_x [expr {round($x / $site_width) * $site_width}]
    set east_x [expr {round(($x + $west_width + $pin_channel) / $site_width) * $site_width}]
    set shift ""
    for {set step 0} {$step * $site_width < $strap_pitch} {incr step} {
      foreach trial [list $step [expr {-$step}]] {
        set offset [expr {$trial * $site_width}]
        if {$shift eq "" && [strap_distance [expr {$west_x + $west_width + $offset}]] >= $pin_strap_clearance &&
            [strap_distance [expr {$east_x + $offset}]] >= $pin_strap_clearance} {
          set shift $offset
        }
      }
    }
    if {$shift eq ""} {
      error "floorplan: no place for the pair of [lindex $pair 0] clears the $pin_strap_layer straps"
    }
    foreach {name orient} $pair macro_x [list [expr {$west_x + $shift}] [expr {$east_x + $shift}]] {
      set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
      set macro_y [expr {$band_y - $height / 2}]
      place_macro -macro_name $name -location [list $macro_x $macro_y] -orientation $orient
    }
    set west [[$block findInst [lindex $pair 0]] getBBox]
    set east [[$block findInst [lindex $pair 2]] getBBox]
    lappend channels [list [$west xMax] [expr {min([$west yMin], [$east yMin])}] \
      [$east xMin] [expr {max([$west yMax], [$east yMax])}]]
    set x [expr {$x + $pair_width + $gap}]
  }
}

# Partition row
# Link 0 is at the west end. Partitions stand on the configured grid, so that
# their pins meet the top's tracks and their rows continue the top's.
if {$macro_layout eq "partition_row"} {
  set x [expr {$core_margin + $partition_channel}]
  foreach name $partitions {
    set macro_x [expr {ceil($x / $partition_grid) * $partition_grid}]
    place_macro -macro_name $name -location [list $macro_x $row_y] -orientation R0 -exact
    set x [expr {$macro_x + $partition_width + $partition_channel}]
  }

  # Without a fence the placer pulls the top logic along the north strip, next
  # to the partitions whose events it takes, and leaves the east region empty.
  # Every cell of the netlist but the partition pipeline stages is therefore
  # held in the east region. The placer keeps all other cells out of a fence,
  # so cells that later stages add inside it must join it (join_regions).
  set region [odb::dbRegion_create $block east_logic]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round(($core_margin + $core_width) * $dbu)}] [expr {round(($core_margin + $core_height) * $dbu)}]
  set east_x $x

  # Pipeline stages
  # Synthesis puts an inverter without a hierarchical name before and after
  # most stage registers. Such an inverter goes with its register, because one
  # left in the east region draws every stage's path back to it.
  proc single_input {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return 0
    }
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
    expr {[llength $signals] == 2}
  }
  proc signal_nets {inst} {
    lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::pipeline_net_fanout ? [continue] : $net}
    }
  }
  set stage_registers {}
  foreach inst [$block getInsts] {
    foreach pattern $pipeline_cells {
      if {[string match $pattern [$inst getName]]} {
        lappend stage_registers $inst
        break
      }
    }
  }
  set stage_of [dict create]
  set inverters_of [dict create]
  set neighbours_of [dict create]
  foreach inst $stage_registers {
    dict set inverters_of $inst {}
    dict set neighbours_of $inst {}
    foreach net [signal_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
          continue
        }
        if {[[$other getMaster] isBlock]} {
          dict set stage_of $inst [list near [$other getName]]
          continue
        }
        if {[[$other getMaster] isSequential]} {
          dict lappend neighbours_of $inst $other
          continue
        }
        if {![single_input $other]} {
          continue
        }
        set far_nets [lmap n [signal_nets $other] {expr {$n eq $net ? [continue] : $n}}]
        if {[llength $far_nets] != 1} {
          continue
        }
        set loads [lmap i [[lindex $far_nets 0] getITerms] {expr {[$i getInst] eq $other ? [continue] : [$i getInst]}}]
        if {[llength [$net getITerms]] == 2} {
          dict lappend inverters_of $inst $other
        }
        foreach load $loads {
          if {[[$load getMaster] isBlock]} {
            dict set stage_of $inst [list near [$load getName]]
          } else {
            dict lappend neighbours_of $inst $load
          }
        }
      }
    }
  }
  foreach inst $stage_registers {
    if {[dict exists $stage_of $inst]} {
      continue
    }
    foreach other [dict get $neighbours_of $inst] {
      if {[dict exists $stage_of $other] && [lindex [dict get $stage_of $other] 0] eq "near"} {
        dict set stage_of $inst [list middle [lindex [dict get $stage_of $other] 1]]
      }
    }
    if {![dict exists $stage_of $inst]} {
      error "floorplan: pipeline register [$inst getName] meets no partition within two stages"
    }
  }

  # Stage bands
  # The stage next to a partition sits in the north strip over the partition
  # pins it drives or takes. The other stage sits halfway from there to the
  # east region, in the rows above, so that no hop between registers is much
  # longer than a third of the row.
  set strip_y [expr {$row_y + ceil(($partition_height + [lindex $macro_halo 1]) / $row_height) * $row_height}]
  set band_height [expr {$pipeline_band_rows * $row_height}]
  set bands [dict create]
  foreach inst $stage_registers {
    lassign [dict get $stage_of $inst] stage partition
    dict lappend bands [list $partition $stage] $inst {*}[dict get $inverters_of $inst]
  }
  set held [dict create]
  foreach key [lsort -dictionary [dict keys $bands]] {
    lassign $key partition stage
    if {$stage ne "near"} {
      continue
    }
    set pins_x {}
    foreach inst [dict get $bands $key] {
      foreach net [signal_nets $inst] {
        foreach iterm [$net getITerms] {
          if {[[$iterm getInst] getName] eq $partition} {
            set pin [$iterm getBBox]
            lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
          }
        }
      }
    }
    set near_x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
    foreach stage {near middle} {
      set cells [lsort -unique [dict get $bands [list $partition $stage]]]
      set area 0.0
      foreach inst $cells {
        set master [$inst getMaster]
        set twin [scan_twin $inst]
        if {$twin ne ""} {
          set master $twin
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
      set width [expr {ceil($area / $pipeline_band_utilization / $band_height / $site_width) * $site_width}]
      set centre [expr {$stage eq "near" ? $near_x : ($near_x + $east_x) / 2}]
      set west [expr {round(max($core_margin, min($centre - $width / 2, $east_x - $width)) / $site_width) * $site_width}]
      set south [expr {$strip_y + ($stage eq "near" ? 0 : $band_height)}]
      set band [odb::dbRegion_create $block "pipeline_${partition}_$stage"]
      $band setRegionType INCLUSIVE
      odb::dbBox_create $band [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
        [expr {round(($west + $width) * $dbu)}] [expr {round(($south + $band_height) * $dbu)}]
      foreach inst $cells {
        $band addInst $inst
        dict set held $inst 1
      }
      puts [format "floorplan: %-6s stage of %s, %3d cells in %.2f x %.2f um at %.2f %.2f" \
        $stage $partition [llength $cells] $width $band_height $west $south]
    }
  }

  set fenced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $held $inst]} {
      continue
    }
    set outside 0
    foreach pattern $pipeline_cells {
      if {[string match $pattern [$inst getName]]} {
        set outside 1
      }
    }
    if {!$outside} {
      $region addInst $inst
      incr fenced
    }
  }
  puts [format "floorplan: %d cells held in the east region from x = %.2f um" $fenced $x]
}

# Macro legality
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core_box [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: macro [$inst getName] lies outside the core"
  }
  $inst setPlacementStatus FIRM
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "floorplan: macros [$inst getName] and [$other getName] overlap"
    }
  }
  puts [format "floorplan: %-28s %-6s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Pin channels
# The channel between a pair is left to the macro pins' wires, so it gets no
# rows and a hard blockage for the global placer.
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set y1 [expr {$y1 - $halo_y}]
  set y2 [expr {$y2 + $halo_y}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set row_site [$row getSite]
    set step [$row_site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_end [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $row_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $row_site $row_x $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x + (($x2 - $row_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $row_site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
  }
  create_blockage -region [list [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# Taps
tapcell -distance $tech_tap_distance \
  -tapcell_master $tech_tap_cell \
  -endcap_master $tech_tap_cell \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# Pins
# Pins go on the layer's tracks. In a partition each group is spread evenly
# over its stretch of edge. At the top, a port that meets a partition pin lies
# straight above or below it, and the rest are spread along the east edge.
proc on_track {value layer axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set origin [expr {$origin / double($::dbu)}]
  set step [expr {$step / double($::dbu)}]
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc spread_pins {ports layer start end edge axis} {
  set pitch [expr {($end - $start) / [llength $ports]}]
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set step [lindex [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] 2]
  if {$pitch < 2 * $step / double($::dbu)} {
    error "floorplan: [llength $ports] pins do not fit in [format %.1f [expr {$end - $start}]] um of edge"
  }
  set index 0
  foreach port $ports {
    set along [on_track [expr {$start + $pitch * ($index + 0.5)}] $layer $axis]
    set location [expr {$axis eq "x" ? [list $along $edge] : [list $edge $along]}]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return $pitch
}

proc ports_of {patterns placed} {
  set ports {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap p [get_ports $pattern] {get_full_name $p}]] {
      if {[lsearch -exact $placed $port] < 0 && [lsearch -exact $ports $port] < 0} {
        lappend ports $port
      }
    }
  }
  return $ports
}

set placed_ports {}
set middle [expr {$die_width / 2}]
set edge_end [expr {$die_width - $core_margin}]
if {$macro_layout eq "sram_band"} {
  set stretches [dict create \
    north_west [list $core_margin [expr {$middle - $control_width / 2}] $die_top] \
    north_mid  [list [expr {$middle - $control_width / 2}] [expr {$middle + $control_width / 2}] $die_top] \
    north_east [list [expr {$middle + $control_width / 2}] $edge_end $die_top] \
    south_west [list $core_margin $middle 0] \
    south_east [list $middle $edge_end 0]]
  foreach {group patterns} $pin_groups {
    lassign [dict get $stretches $group] start end edge_y
    set ports [ports_of $patterns $placed_ports]
    set pitch [spread_pins $ports $pin_layer $start $end $edge_y x]
    lappend placed_ports {*}$ports
    puts [format "floorplan: %-10s %4d pins, pitch %.3f um" $group [llength $ports] $pitch]
  }
}

if {$macro_layout eq "partition_row"} {
  set aligned 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set in_row 0
    foreach pattern $row_pins {
      if {[string match $pattern [$bterm getName]]} {
        set in_row 1
      }
    }
    if {$net eq "NULL" || !$in_row} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $partition_macro} {
        continue
      }
      set pin_box [$iterm getBBox]
      set inst_box [$inst getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set north [expr {[$pin_box yMax] == [$inst_box yMax]}]
      place_pin -pin_name [$bterm getName] -layer $pin_layer \
        -location [list $pin_x [expr {$north ? $die_top : 0}]] -force_to_die_boundary
      lappend placed_ports [$bterm getName]
      incr aligned
      break
    }
  }
  set ports [ports_of $east_pins $placed_ports]
  set pitch [spread_pins $ports $east_pin_layer $core_margin [expr {$die_top - $core_margin}] $die_width y]
  lappend placed_ports {*}$ports
  puts [format "floorplan: %d ports above or below their partition pins, %d on the east edge at %.3f um" \
    $aligned [llength $ports] $pitch]
}
set loose [lmap p [get_ports *] {expr {[lsearch -exact $placed_ports [get_full_name $p]] < 0 ? [get_full_name $p] : [continue]}}]
if {[llength $loose] > 0} {
  error "floorplan: ports in no pin group: $loose"
}

save_stage
