# Extraction of a routed DEF by OpenRCX, the extraction that sign-off times with

source $::env(PNR_TECH)/tech.tcl
source $::env(PNR_CFG)
set platform $::env(PLATFORM_DIR)
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# Via resistance
# The technology LEF gives the cuts none. They take the platform's values for
# estimates, in kohm, as sign-off does.
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
