# Placed cells of a final database, by kind
#
# Standard cells only: macros (SRAMs, partitions) are counted apart, and fill
# and decap cells, which carry no logic, are listed but not counted as placed.

read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set kinds {logic 0 tap 0 clock 0 hold 0 eco 0 port 0 repair 0 fill 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr kinds macro
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr kinds tap
  } elseif {[string match {CORE_SPACER} $type] || [string match {FILLER*} [$master getName]] ||
            [string match {DECAP*} [$master getName]]} {
    dict incr kinds fill
  } elseif {[string match hold* $name]} {
    dict incr kinds hold
  } elseif {[string match eco_hold* $name]} {
    dict incr kinds eco
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    dict incr kinds port
  } else {
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock && ![string match *ICG* [$master getName]] && ![string match *DFF* [$master getName]] &&
        ![string match SDF* [$master getName]]} {
      dict incr kinds clock
    } elseif {[regexp {^(rebuffer|load_slew|split|wire|max_cap|max_length|buffer|repair)} $name]} {
      dict incr kinds repair
    } else {
      dict incr kinds logic
    }
  }
}
set placed 0
foreach kind {logic tap clock hold eco port repair} {
  incr placed [dict get $kinds $kind]
}
puts [format "cell_counts: %s placed %d: logic %d, taps %d, clock buffers %d, hold buffers %d, ECO buffers %d, port buffers %d, repair buffers %d; fill and decap %d, macros %d" \
  [$block getName] $placed {*}[lmap kind {logic tap clock hold eco port repair fill macro} {dict get $kinds $kind}]]
