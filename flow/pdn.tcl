# Power grid

source $::env(FLOW_DIR)/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM band
# The macros draw most of the partition's current through single M4 bars along
# one short edge. Each macro gets M5 straps at the band pitch, so that every bar
# has several vias, and the band gets a second set of M6 straps halfway between
# the core ones.
set dbu [$block getDbUnitsPerMicron]
set band_bottom 1e9
set band_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set band_offset [expr {0.513 + $core_strap_pitch / 2}]
set band_offset [expr {$band_offset + ceil(($band_bottom - $core_bottom - $band_offset) / $core_strap_pitch) * $core_strap_pitch}]
set band_straps [expr {int(floor(($band_top - $core_bottom - $band_offset) / $core_strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_strap_pitch \
  -offset $band_offset -number_of_straps $band_straps
define_pdn_grid -name sram -macro -cells [list $replay_macro $receive_macro] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $band_strap_pitch -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Grid checks
foreach net {VDD VSS} {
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
