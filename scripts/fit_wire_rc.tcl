# Per-layer wire R and C for the estimates, fitted to extraction of a routed block

source $::env(FLOW_DIR)/load.tcl
source [file dirname [info script]]/spef_totals.tcl
set work $::env(FIT_WORK)
file mkdir $work
set reports $::env(PNR_REPORTS)

# Nets of the fit
# Clock nets are priced by the tree's own layers, and supply nets not at all.
set fit_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend fit_nets [$net getName]
  }
}

# Unit estimates
# With one layer at 1 per micron and every other at 0, the estimate of a net is
# its length on that layer as the global route estimate sees it. The same with
# one via layer at 1 gives its via count. Placement estimates take one value
# for all layers.
set layers {}
for {set level [[$tech findLayer $signal_bottom] getRoutingLevel]} \
    {$level <= [[$tech findLayer $signal_top] getRoutingLevel]} {incr level} {
  lappend layers [[$tech findRoutingLayer $level] getName]
}
set vias {}
foreach layer [lrange $layers 0 end-1] {
  lappend vias [[[$tech findLayer $layer] getUpperLayer] getName]
}
set scene [lindex $corners 0]

proc clear_rc {} {
  for {set level 1} {$level <= [$::tech getRoutingLayerCount]} {incr level} {
    set layer [$::tech findRoutingLayer $level]
    set_layer_rc -layer [$layer getName] -resistance 0 -capacitance 0
    if {$level < [$::tech getRoutingLayerCount]} {
      set_layer_rc -via [[$layer getUpperLayer] getName] -resistance 0
    }
  }
}

set unit [dict create]
foreach layer $layers {
  clear_rc
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
  estimate_parasitics -global_routing -spef_file $work/unit_$layer.spef
  dict set unit $layer [read_spef_totals $work/unit_${layer}_$scene.spef]
}
foreach via $vias {
  clear_rc
  set_layer_rc -via $via -resistance 1
  estimate_parasitics -global_routing -spef_file $work/unit_$via.spef
  dict set unit $via [read_spef_totals $work/unit_${via}_$scene.spef]
}
set_wire_rc -signal -resistance 1 -capacitance 1
estimate_parasitics -placement -spef_file $work/unit_placement.spef
dict set unit placement [read_spef_totals $work/unit_placement_$scene.spef]

# Extraction by OpenRCX, as sign-off extracts
set extracted [read_spef_totals $::env(RCX_SPEF)]

# Platform values, for the vias and for comparison
set platform_layers [dict create]
set platform_vias [dict create]
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
    dict set platform_layers $layer [list $res $cap]
  } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via res]} {
    dict set platform_vias $via $res
  }
}
close $channel

# Fit
# Each net counts by its relative error, so that the many short nets and the
# few long ones weigh alike per net, as the median does. Vias keep the
# platform's resistance, and their share is taken off each net's resistance
# before the wires are fitted.

proc unit_value {key net index} {
  set totals [dict get $::unit $key]
  if {![dict exists $totals $net]} {
    return 0.0
  }
  lindex [dict get $totals $net] $index
}

set rows {}
foreach net $fit_nets {
  if {![dict exists $extracted $net]} {
    continue
  }
  lassign [dict get $extracted $net] cap res
  set lengths [lmap layer $layers {unit_value $layer $net 0}]
  set length [tcl::mathop::+ {*}$lengths]
  if {$length <= 0 || $cap <= 0} {
    continue
  }
  set via_res 0.0
  foreach via $vias {
    set via_res [expr {$via_res + [unit_value $via $net 1] * [dict get $platform_vias $via]}]
  }
  lappend rows [list $net $cap $res $lengths [lmap layer $layers {unit_value $layer $net 1}] \
    $via_res [unit_value placement $net 0] [unit_value placement $net 1]]
}

# Weighted least squares by the normal equations, solved by elimination
proc least_squares {samples} {
  set size [llength [lindex $samples 0 0]]
  for {set i 0} {$i < $size} {incr i} {
    set vector($i) 0.0
    for {set j 0} {$j < $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach sample $samples {
    lassign $sample terms target weight
    for {set i 0} {$i < $size} {incr i} {
      set vector($i) [expr {$vector($i) + $weight * [lindex $terms $i] * $target}]
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + $weight * [lindex $terms $i] * [lindex $terms $j]}]
      }
    }
  }
  for {set pivot 0} {$pivot < $size} {incr pivot} {
    if {abs($matrix($pivot,$pivot)) < 1e-30} {
      error "fit: no data for term $pivot"
    }
    for {set i [expr {$pivot + 1}]} {$i < $size} {incr i} {
      set factor [expr {$matrix($i,$pivot) / $matrix($pivot,$pivot)}]
      for {set j $pivot} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($pivot,$j)}]
      }
      set vector($i) [expr {$vector($i) - $factor * $vector($pivot)}]
    }
  }
  set result [lrepeat $size 0.0]
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $vector($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $matrix($i,$j) * [lindex $result $j]}]
    }
    lset result $i [expr {$sum / $matrix($i,$i)}]
  }
  return $result
}

# The median is what counts, so the fit is taken to least absolute relative
# error by reweighting.
proc median_fit {samples} {
  set result [least_squares $samples]
  for {set round 0} {$round < 20} {incr round} {
    set reweighted {}
    foreach sample $samples {
      lassign $sample terms target weight
      set estimate 0.0
      foreach term $terms value $result {
        set estimate [expr {$estimate + $term * $value}]
      }
      set error [expr {abs($estimate - $target) * sqrt($weight)}]
      lappend reweighted [list $terms $target [expr {$weight / max($error, 1e-3)}]]
    }
    set result [least_squares $reweighted]
  }
  return $result
}

set cap_samples {}
set res_samples {}
set placement_cap_samples {}
set placement_res_samples {}
foreach row $rows {
  lassign $row net cap res cap_lengths res_lengths via_res placement_cap placement_res
  lappend cap_samples [list $cap_lengths $cap [expr {1.0 / ($cap * $cap)}]]
  set wire_res [expr {$res - $via_res}]
  if {$wire_res > 0} {
    lappend res_samples [list $res_lengths $wire_res [expr {1.0 / ($res * $res)}]]
  }
  if {$placement_cap > 0} {
    lappend placement_cap_samples [list [list $placement_cap] $cap [expr {1.0 / ($cap * $cap)}]]
    lappend placement_res_samples [list [list $placement_res] $res [expr {1.0 / ($res * $res)}]]
  }
}
set layer_caps [median_fit $cap_samples]
set layer_res [median_fit $res_samples]
set signal_cap [lindex [median_fit $placement_cap_samples] 0]
set signal_res [lindex [median_fit $placement_res_samples] 0]

# Median ratio of estimate to extraction
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}
proc median_ratio {samples values} {
  set ratios {}
  foreach sample $samples {
    lassign $sample terms target
    set estimate 0.0
    foreach term $terms value $values {
      set estimate [expr {$estimate + $term * $value}]
    }
    lappend ratios [expr {$estimate / $target}]
  }
  median $ratios
}

# Every layer is then scaled alike, so that the median ratio is 1.
set fitted_ratio [median_ratio $cap_samples $layer_caps]
set layer_caps [lmap value $layer_caps {expr {$value / $fitted_ratio}}]
set layer_res [lmap value $layer_res {expr {$value / [median_ratio $res_samples $layer_res]}}]
set signal_cap [expr {$signal_cap / [median_ratio $placement_cap_samples [list $signal_cap]]}]
set signal_res [expr {$signal_res / [median_ratio $placement_res_samples [list $signal_res]]}]

# Settings file
set out [open $::env(WIRE_RC_OUT) w]
puts $out "# Wire R and C for estimates before routing, written by scripts/fit_wire_rc.tcl"
puts $out "# from [llength $rows] signal nets of the routed $design"
puts $out ""
puts $out "# Routing layers"
foreach layer $layers res $layer_res cap $layer_caps {
  puts $out [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer $res $cap]
}
puts $out ""
puts $out "# Placement estimates"
puts $out [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" $signal_res $signal_cap]
close $out

set report [open $reports/wire_rc_fit.rpt w]
puts $report [format "%-6s %12s %12s %12s %12s" layer res res_platform cap cap_platform]
foreach layer $layers res $layer_res cap $layer_caps {
  lassign [dict get $platform_layers $layer] platform_res platform_cap
  puts $report [format "%-6s %12.5e %12.5e %12.5e %12.5e" $layer $res $platform_res $cap $platform_cap]
}
puts $report [format "%-6s %12.5e %12s %12.5e" signal $signal_res "" $signal_cap]
puts $report [format "nets %d, median estimate over extraction of net capacitance %.4f before scaling" \
  [llength $rows] $fitted_ratio]
close $report
puts "fit: [llength $rows] nets, median capacitance ratio [format %.4f $fitted_ratio] before scaling"
