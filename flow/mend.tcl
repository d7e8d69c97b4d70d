# Mend of the final top: delay into the pins where flat hold timing with a
# new partition misses, on the filled database
#
# The top's own stages stay release 1.1's, so a miss that new partition views
# bring is mended after fill. Fill is taken out, a buffer goes in just before
# each pin, only the new buffers are placed, every other cell staying locked,
# only the nets that they split are routed again, and fill goes back.

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set reports $::env(PNR_REPORTS)

# Targets
# Pins that flat timing finds under zero; MEND_FORCE names more pins, so
# that the stage and its frozen table can be tried on a top that has none.
set targets {}
foreach file $::env(MEND_TARGETS) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] pin hold
    if {[string match inside:* $pin]} {
      error "mend: $pin misses hold inside a partition ($hold ps)"
    }
    if {$hold < 0 && [lsearch -exact $targets $pin] < 0} {
      lappend targets $pin
    }
  }
  close $channel
}
if {[info exists ::env(MEND_FORCE)]} {
  foreach pin $::env(MEND_FORCE) {
    if {[lsearch -exact $targets $pin] < 0} {
      lappend targets $pin
    }
  }
}
puts "mend: [llength $targets] pins: $targets"

# Buffers
# Every cell but fill is locked where it stands, and its status is given
# back once the new buffers are placed.
set dbu [$block getDbUnitsPerMicron]
set locked {}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
remove_fillers
global_route -start_incremental
set buffers {}
foreach pin $targets {
  set object [sta::sta_to_db_pin [get_pins $pin]]
  set box [$object getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend buffers [insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $pin] -location $location \
    -buffer_name mend -net_name mend]
}

# Only the new buffers move.
join_regions
detailed_placement
check_placement -verbose
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports/mend_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top

# Fill
filler_placement $tech_fill_cells
global_connect
check_placement -verbose
puts [format "mend: %d buffers added, %d fill cells taken out before placement" [llength $buffers] $fillers]
save_stage
