# Power grid

source $::env(FLOW_DIR)/load.tcl

# Supply nets
lassign $supply_nets power_net ground_net
add_global_connection -net $power_net -pin_pattern "^$tech_power_pin\$" -power
add_global_connection -net $ground_net -pin_pattern "^$tech_ground_pin\$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Straps and vias of one grid
# A connection may give the cut pitch of its via arrays.
proc add_straps {grid straps connects} {
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    add_pdn_connect -grid $grid -layers [list $lower $upper] {*}[expr {$cut_pitch eq "" ? {} : [list -cut_pitch $cut_pitch]}]
  }
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
foreach layer $followpin_layers {
  add_pdn_stripe -grid core -layer $layer -width $followpin_width -followpins
}
add_straps core $core_straps $core_connects

# SRAM band
# The macros draw most of the partition's current through their M4 supply bars,
# and the band gets a second set of straps on the band layer, halfway between
# the core ones.
if {$macro_layout eq "sram_band"} {
  set dbu [$block getDbUnitsPerMicron]
  set band_bottom 1e9
  set band_top -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] / double($dbu))}]
      set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
  }
  lassign [lsearch -inline -index 0 $core_straps $band_strap_layer] layer width spacing pitch offset
  set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set band_offset [expr {$offset + $pitch / 2}]
  set band_offset [expr {$band_offset + ceil(($band_bottom - $core_bottom - $band_offset) / $pitch) * $pitch}]
  set band_straps [expr {int(floor(($band_top - $core_bottom - $band_offset) / $pitch)) + 1}]
  add_pdn_stripe -grid core -layer $band_strap_layer -width $width -spacing $spacing -pitch $pitch \
    -offset $band_offset -number_of_straps $band_straps
}

# Macro grids
# Each macro type gets straps of its own over it.
dict for {macro grid} $macro_grids {
  define_pdn_grid -name macro_$macro -macro -cells $macro -voltage_domains CORE -halo {0 0 0 0}
  add_straps macro_$macro [dict get $grid straps] [dict get $grid connects]
}

pdngen

# Grid checks
foreach net $supply_nets {
  check_power_grid -net $net -floorplanning
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

save_stage
