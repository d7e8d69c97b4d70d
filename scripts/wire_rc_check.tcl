# Global route estimates against OpenRCX extraction of the same routed block

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source [file dirname [info script]]/spef_totals.tcl
set reports $::env(PNR_REPORTS)
set path_count 200
use_mode func

# Delay of a path from the launching clock pin, or from the input port, to
# its endpoint
proc path_delay {path_end} {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set launch [get_property [lindex $points 0] arrival]
  if {![$start is_top_level_port]} {
    set clock_pin [get_pins [get_full_name [get_cells -of_objects $start]]/CLK]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $clock_pin}
    regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> launch
  }
  expr {[get_property [lindex $points end] arrival] - $launch}
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

# Estimates from the global routes
estimate_parasitics -global_routing -spef_file $reports/estimate.spef
set estimated [read_spef_totals $reports/estimate_[lindex $corners 0].spef]
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_property $path_end slack] [get_property $path_end startpoint] \
    [get_property $path_end endpoint] [path_delay $path_end]]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]

# Extraction
foreach corner $corners {
  read_spef -corner $corner $::env(RCX_SPEF)
}
write_endpoint_slacks $reports/signoff_endpoints.txt
set extracted [read_spef_totals $::env(RCX_SPEF)]

# Nets
# Every signal net with two pins or more that both sides price counts.
set cap_ratios {}
set estimated_caps {}
set extracted_caps {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $estimated $name] || ![dict exists $extracted $name]} {
    continue
  }
  set estimate [lindex [dict get $estimated $name] 0]
  set extraction [lindex [dict get $extracted $name] 0]
  if {$extraction > 0} {
    lappend cap_ratios [expr {$estimate / $extraction}]
    lappend estimated_caps $estimate
    lappend extracted_caps $extraction
  }
}

# Paths
set delay_ratios {}
set estimated_total 0.0
set extracted_total 0.0
set rows {}
foreach end $ends {
  lassign $end slack start finish estimate
  set path_end [lindex [find_timing_paths -path_delay max -through $start -to $finish -endpoint_path_count 1] 0]
  set extraction [path_delay $path_end]
  lappend delay_ratios [expr {$estimate / $extraction}]
  set estimated_total [expr {$estimated_total + $estimate}]
  set extracted_total [expr {$extracted_total + $extraction}]
  lappend rows [list [get_full_name $finish] $estimate $extraction]
}
set outside [llength [lmap ratio $delay_ratios {expr {abs($ratio - 1.0) > 0.05 ? $ratio : [continue]}}]]

# Table
set out [open $reports/wire_rc_check.rst w]
puts $out "==========================================  ============"
puts $out "figure                                      value"
puts $out "==========================================  ============"
puts $out [format "%-42s  %d" "signal nets" [llength $cap_ratios]]
puts $out [format "%-42s  %.3f" "median net capacitance ratio" [median $cap_ratios]]
puts $out [format "%-42s  %.3f to %.3f" "10th to 90th percentile of that ratio" \
  [percentile $cap_ratios 0.1] [percentile $cap_ratios 0.9]]
puts $out [format "%-42s  %.2f fF" "median net capacitance, estimated" [expr {1000 * [median $estimated_caps]}]]
puts $out [format "%-42s  %.2f fF" "median net capacitance, extracted" [expr {1000 * [median $extracted_caps]}]]
puts $out [format "%-42s  %d" "worst paths" [llength $delay_ratios]]
puts $out [format "%-42s  %.3f" "median path delay ratio" [median $delay_ratios]]
puts $out [format "%-42s  %.3f" "ratio of summed path delays" [expr {$estimated_total / $extracted_total}]]
puts $out [format "%-42s  %.3f to %.3f" "least to greatest path delay ratio" \
  [percentile $delay_ratios 0.0] [percentile $delay_ratios 1.0]]
puts $out [format "%-42s  %d" "paths more than 5% off" $outside]
puts $out "==========================================  ============"
close $out

set out [open $reports/wire_rc_paths.txt w]
foreach row $rows {
  puts $out [format "%8.1f %8.1f %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}
close $out
