# Timing-driven placement, electrical repair and legalization

source $::env(FLOW_DIR)/load.tcl
set reports $::env(PNR_REPORTS)

# Constraint checks
# An unconstrained endpoint, a clock that reaches nothing or a loop stops the
# flow here, before any time goes into placement.
tee -variable setup_log {check_setup -verbose}
if {[regexp -line {^Warning: There (is|are) .*} $setup_log gap]} {
  error "place: $gap"
}

use_mode func

# Clock gate latency
# A clock gate stands high in the tree, so its enable is checked against a
# clock that leads the registers, by about 230 ps for a gate on the root and
# 120 ps for one behind another gate. Without that lead placement sees the
# enables with far more slack than they keep. Each gate's clock pin gets the
# lead of its nesting level as latency until the tree is built, and its output
# gets none, which the registers behind it would otherwise take on.
proc gate_level {inst} {
  set level 1
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    if {[[$source getMaster] getName] in $::clock_gate_cells} {
      incr level
    }
    set input [$source findITerm [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $level
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gate_cells} {
    set lead [lindex $clock_gate_leads [expr {min([gate_level $inst], [llength $clock_gate_leads]) - 1}]]
    set_clock_latency -$lead [get_pins [$inst getName]/CLK]
    set_clock_latency 0 [get_pins [$inst getName]/GCLK]
  }
}

# Port buffers
# Every port that switches gets a buffer of its own, which starts at its pin.
# The scan enable root buffer already serves its port.
buffer_ports -buffer_cell $port_buffer
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[$buffer isPlaced]} {
    continue
  }
  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
join_regions

# Placement
# Setup repair here aims past zero by the placement margin, the slack that the
# clock tree, routing and extraction are allowed to take later.
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply pins of new cells
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

save_stage

# Reports
estimate_parasitics -placement
tee -file $reports/place_timing.rpt {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}}
tee -append -file $reports/place_timing.rpt {report_checks -path_delay min -group_path_count 5}
tee -file $reports/place_summary.rpt {report_worst_slack -max}
tee -append -file $reports/place_summary.rpt {report_worst_slack -min}
tee -append -file $reports/place_summary.rpt {report_tns}
tee -append -file $reports/place_summary.rpt {report_design_area}
tee -append -file $reports/place_summary.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $reports/place_summary.rpt {report_cell_usage}
write_endpoint_slacks $reports/place_endpoints.txt

# Congestion
# A trial global route of the placed design, which is not saved, gives the
# overflow and the congestion map of this stage.
tee -file $reports/place_congestion.rpt {global_route -allow_congestion -verbose}
tee -append -file $reports/place_summary.rpt {report_wire_length -global_route -summary}
