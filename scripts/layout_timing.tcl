# Worst setup and hold of a routed partition on an extraction, one corner and mode a session

source $::env(PNR_TECH)/tech.tcl
source $::env(PNR_CFG)
set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)

read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
foreach lib [concat [set tech_lib_$corner] $macro_libs] {
  read_liberty $lib
}

set clock_tree_built 1
set SIGNOFF_MODE $mode
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "layout_timing: %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]

# Worst paths through the cells given, such as those of an ECO
set cells [expr {[info exists ::env(TIMING_THROUGH)] ? $::env(TIMING_THROUGH) : {}}]
if {[llength $cells]} {
  set through [get_pins -of_objects [get_cells $cells]]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $through -path_delay $delay]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts [format "layout_timing: through %s %s %s: %s %.1f ps from %s to %s" $cells $mode $corner $kind \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      report_checks -through $through -path_delay $delay -format full_clock_expanded -fields {slew cap fanout}
    }
  }
}
