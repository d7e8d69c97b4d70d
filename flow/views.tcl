# Abstract and slow-corner timing views of a partition for the level above

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set views $::env(PNR_VIEWS)
file mkdir $views

# The abstract blocks M1 to the level's top layer over the whole outline, so
# the level above crosses it on its own upper layers only.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_timing_model -corner slow -library_name ${design}_slow $views/${design}_slow.lib
