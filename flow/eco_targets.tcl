# Hold targets of the ECO stage: flat timing of the routed top with every
# partition copy in place, one mode and corner a session
#
# Hold is judged on the flat design, where a port budget counts from the mean
# clock arrival over the registers of both levels, which the top's own timing
# on the partitions' views cannot see. Every endpoint whose flat hold slack
# is under the target gets a row: the pin on the top where delay can be
# added, which is the partition pin that the path enters by, or the endpoint
# itself when it lies on the top, and the slack of the worst path through it.
# The setup slack through the same pin is written beside it, so that the
# stage can keep setup.

source $::env(PNR_CFG)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set out $::env(ECO_TARGETS)

foreach name {ECO_LINK_NETLIST ECO_TOP_NETLIST ECO_LINK_SPEF ECO_TOP_SPEF PNR_SDC} {
  if {![file readable $::env($name)]} {
    error "eco_targets: cannot read $name ($::env($name))"
  }
}
foreach lib $::env(ECO_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(ECO_LINK_NETLIST)
read_verilog $::env(ECO_TOP_NETLIST)
link_design $design

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition_macro" *] {get_full_name $cell}]]
if {![llength $partitions]} {
  error "eco_targets: no copy of $partition_macro in $design"
}
read_spef $::env(ECO_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(ECO_LINK_SPEF)
}

set SIGNOFF_MODE $mode
set clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
# typical-only macro views get the wider derate that sign-off gives them
set typical_only [get_lib_cells -quiet $typical_only_cells]
if {[llength $typical_only]} {
  set_timing_derate -early [expr {1.0 - $typical_only_derate}] -cell_delay $typical_only
  set_timing_derate -late [expr {1.0 + $typical_only_derate}] -cell_delay $typical_only
}

# The pin where delay goes: where the path enters a partition copy for the
# last time, found as the top net that carries it in, or else the endpoint,
# which then lies on the top. Paths that never leave a partition are marked,
# since no top net can mend them.
proc on_top {name} {
  expr {[llength [split $name /]] <= 2}
}
proc fix_pin {path} {
  # the path's pins, from its startpoint to its endpoint
  set points [lreverse [[$path path] pins]]
  set end [lindex $points end]
  set end_name [get_full_name $end]
  if {[on_top $end_name]} {
    return $end_name
  }
  set instance [lindex [split $end_name /] 0]
  set last_top ""
  foreach pin $points {
    if {[on_top [get_full_name $pin]]} {
      set last_top $pin
    }
  }
  if {$last_top eq ""} {
    return "inside:$end_name"
  }
  set net [get_nets -quiet -of_objects $last_top]
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[string match "$instance/*" $name] && [on_top $name]} {
      return $name
    }
  }
  return "inside:$end_name"
}

set limit [expr {$eco_hold_target + $eco_hold_window}]
# The endpoints first, by name; each one's paths are then found again.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
set rows {}
foreach end $ends {
  set object [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  foreach path [find_timing_paths -to $object -path_delay min -endpoint_path_count 4 \
      -unique_paths_to_endpoint -slack_max $limit] {
    set pin [fix_pin $path]
    set slack [get_property $path slack]
    if {![dict exists $rows $pin] || $slack < [dict get $rows $pin]} {
      dict set rows $pin $slack
    }
  }
}
set channel [open $out w]
puts $channel "# pin\thold_slack_ps\tsetup_slack_ps\tmode\tcorner"
foreach pin [lsort -dictionary [dict keys $rows]] {
  set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  set through [find_timing_paths -through $object -path_delay max -group_path_count 1]
  set setup [expr {[llength $through] ? [format %.1f [get_property [lindex $through 0] slack]] : "none"}]
  puts $channel [format "%s\t%.1f\t%s\t%s\t%s" $pin [dict get $rows $pin] $setup $mode $corner]
}
close $channel
puts [format "eco_targets: %s %s %d endpoints under %.1f ps, %d pins, worst hold %.1f ps" $mode $corner \
  [llength $ends] $limit [dict size $rows] [worst_slack -min]]
