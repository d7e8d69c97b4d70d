# Floorplan, threshold and layer figures of one layout database, for check_targets.py

set database $::env(TARGET_DB)
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(TARGET_FIGURES) w]
puts $output "design [$block getName]"
puts $output "database $database"

# Cells
# Taps, fill and decaps are no cells of the netlist, so they count neither in
# the utilization nor in the threshold share.
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "rll_link"} {
      lappend partitions $inst
    }
    continue
  }
  if {[$master getType] in $physical_types} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
puts $output [format "core_area_um2 %.2f" $core_area]
puts $output [format "cell_area_um2 %.2f" $cell_area]
puts $output [format "macro_area_um2 %.2f" $macro_area]
puts $output [format "utilization_pct %.3f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Threshold flavours
puts $output "cells $cells"
puts $output "slvt_cells $slvt_cells"

# Channels between partitions
# Partitions stand in one row, so each channel is the gap between one outline
# and the next to the east.
set row [lsort -integer -index 1 [lmap inst $partitions {list $inst [[$inst getBBox] xMin]}]]
for {set index 1} {$index < [llength $row]} {incr index} {
  set west [lindex $row [expr {$index - 1}] 0]
  set east [lindex $row $index 0]
  set width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
  puts $output [format "channel_um %s-%s %.3f" [$west getName] [$east getName] $width]
}

# Layers
# Signal and clock nets are routed wires, supply nets are special wires. A wire
# segment takes the layer that the decoder holds after each step.
set decoder [odb::dbWireDecoder]
set steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set signal_layers [dict create]
set supply_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in $steps} {
      dict set signal_layers [[$decoder getLayer] getName] 1
    }
  }
}
puts $output "signal_layers [lsort -dictionary [dict keys $signal_layers]]"
puts $output "supply_layers [lsort -dictionary [dict keys $supply_layers]]"
close $output
