# Scan flops

source $::env(FLOW_DIR)/load.tcl

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan: port $scan_enable has no net"
}

# Swap
# A scan twin has the pins of its flop and two more, which the database will
# not swap in place, so each flop is rebuilt under its own name on the same
# nets and in the same placement region. The twins have only QN, so every flop
# on a chain inverts the shifted data.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    set master [[$inst getMaster] getName]
    if {$master in $tech_register_cells} {
      lappend kept [list [$inst getName] $master]
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect

# Flops left off the chains
# Only synchronizer flops may stay. Any other flop would break the chain count
# and the shift test.
set strays {}
foreach entry $kept {
  lassign $entry name master
  set exempt 0
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {!$exempt} {
    lappend strays "$name ($master)"
  }
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept"
if {[llength $strays] > 0} {
  error "scan: flops without a scan twin: [join [lrange $strays 0 9] {, }]"
}

save_stage
