# Clock arrivals at pins, and the insertion delay of a partition from its view

# Arrival of the rising clock edge at a pin in one scene, midway between the
# early and the late arrival, as the port budgets count it
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

# Rising slew at a pin, in one scene
proc clock_slew {pin scene} {
  with_output_to_variable text {report_checks -through $pin -scenes $scene -path_delay max -format full_clock_expanded -fields slew -digits 3}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \^ (\S+)} $line -> slew name] && $name eq [get_full_name $pin]} {
      return $slew
    }
  }
  return 0.0
}

# Latest register clock arrival inside a partition, after its clock pin, as the
# partition's view of a corner gives it (max_clock_tree_path), at a rising slew
proc partition_insertion {view pin_name slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp "pin\\(\"$pin_name\"\\) \{" $text match]} {
    error "clock: no pin $pin_name in $view"
  }
  set body [string range $text [string first $match $text] end]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $body -> template values]} {
    error "clock: no max_clock_tree_path on $pin_name in $view"
  }
  regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Clock pins of the registers on one clock, blocks left out
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene [lindex $::corners 0] -digits 1 $pin}
    if {[string match "*($clock ^)*" $text]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}
