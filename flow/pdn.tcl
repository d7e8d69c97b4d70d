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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM band
# The macros draw most of the partition's current through their M4 supply bars.
# Each macro type gets M5 straps of its own pitch and offset, with a via on
# every bar, and the band gets a second set of M6 straps halfway between the
# core ones.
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
  set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set band_offset [expr {0.513 + $m6_strap_pitch / 2}]
  set band_offset [expr {$band_offset + ceil(($band_bottom - $core_bottom - $band_offset) / $m6_strap_pitch) * $m6_strap_pitch}]
  set band_straps [expr {int(floor(($band_top - $core_bottom - $band_offset) / $m6_strap_pitch)) + 1}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch \
    -offset $band_offset -number_of_straps $band_straps
  foreach macro [list $replay_macro $receive_macro] {
    lassign [dict get $sram_straps $macro] pitch offset
    define_pdn_grid -name sram_$macro -macro -cells $macro -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_stripe -grid sram_$macro -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
    add_pdn_connect -grid sram_$macro -layers {M4 M5}
    add_pdn_connect -grid sram_$macro -layers {M5 M6}
  }
}

# Top mesh
# The top adds M7 straps, denser over the partitions where they meet the
# partitions' M6 pins, and M8 and M9 straps, on whose crossings the bumps are
# placed. The via arrays between M6 and M7 and between M8 and M9 get a wider
# cut pitch than the grid builder's own, whose cuts break the kit's via
# spacing rules.
if {$macro_layout eq "partition_row"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $upper_strap_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing -pitch $m8_strap_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing -pitch $m9_strap_pitch -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -macro -cells $partition_macro -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch $partition_m7_pitch -offset 1.0
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid partitions -layers {M7 M8}
}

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
