# Abstract and timing views of a partition for the level above, one corner a session

# The model would count the constraints' input driving cells into every arc,
# the clock's too, while the level above drives the pins with its own buffers.
# Driving cells are therefore left out of the constraints in this session.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set views [expr {[info exists ::env(PNR_VIEW_OUT)] ? $::env(PNR_VIEW_OUT) : $::env(PNR_VIEWS)}]
file mkdir $views
set corner $::env(PNR_CORNER)

# The abstract blocks M1 to the level's top layer over the whole outline, so
# the level above crosses it on its own upper layers only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
