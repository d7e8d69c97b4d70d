# Total capacitance and resistance of each net in a SPEF file

# Returns a dictionary from net name to {capacitance resistance} in the file's
# units. Names lose their escapes, as the database gives them.
proc read_spef_totals {file} {
  set names [dict create]
  set totals [dict create]
  set channel [open $file]
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*NAME_MAP} {
        set section names
      }
      {\*D_NET *} {
        set fields [split $line]
        set key [lindex $fields 1]
        set net [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
        set cap [lindex $fields 2]
        set res 0.0
        set section net
      }
      {\*RES} {
        set section res
      }
      {\*CAP} - {\*CONN} {
        set section net
      }
      {\*END} {
        dict set totals $net [list $cap $res]
        set section ""
      }
      default {
        if {$section eq "names" && [string match {\**} $line]} {
          dict set names [lindex $line 0] [lindex $line 1]
        } elseif {$section eq "res" && $line ne ""} {
          set res [expr {$res + [lindex [split $line] 3]}]
        }
      }
    }
  }
  close $channel
  return $totals
}
