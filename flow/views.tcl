# Abstract and slow-corner timing views of a partition for the level above

source $::env(FLOW_DIR)/load.tcl
set views $::env(PNR_VIEWS)
file mkdir $views

# The abstract blocks M1 to the level's top layer over the whole outline, so
# the level above crosses it on its own upper layers only.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The model would otherwise count the input driving cell of the constraints
# into every arc, clock included, and the level above adds its own drivers.
estimate_parasitics -placement
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_slow $views/${design}_slow.lib
