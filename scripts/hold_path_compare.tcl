# One corner's hold paths from top ports into partition pins, in flat timing or on the partitions' timing views
#
# HOLD_VIEW=flat reads both netlists and both extractions, as flat timing does;
# HOLD_VIEW=model reads the top's netlist and extraction with the partition's
# timing view, as the top's sign-off does. HOLD_PATHS lists port/pin pairs.

set view $::env(HOLD_VIEW)
set reports $::env(HOLD_REPORTS)
file mkdir $reports

foreach lib $::env(HOLD_LIBERTY) {
  read_liberty $lib
}
if {$view eq "flat"} {
  read_verilog $::env(HOLD_LINK_NETLIST)
}
read_verilog $::env(HOLD_TOP_NETLIST)
link_design rll_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rll_link" *] {get_full_name $cell}]]
read_spef $::env(HOLD_TOP_SPEF)
if {$view eq "flat"} {
  foreach instance $partitions {
    read_spef -path $instance $::env(HOLD_LINK_SPEF)
  }
}

set SIGNOFF_MODE $::env(HOLD_MODE)
set clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set typical_only [get_lib_cells -quiet */fakeregfile_*]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

foreach {port pin} $::env(HOLD_PATHS) {
  set name [string map {/ _ [ _ ] _} $pin]
  report_checks -from [get_ports $port] -through [get_pins $pin] -path_delay min \
    -format full_clock_expanded -fields {slew capacitance input_pins} -digits 1 > $reports/${view}_$name.rpt
  set path [lindex [find_timing_paths -from [get_ports $port] -through [get_pins $pin] -path_delay min] 0]
  puts [format "hold_path_compare: %s %s -> %s slack %.1f ps" $view $port $pin [get_property $path slack]]
}
