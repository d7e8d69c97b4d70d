# Setup slack lost from each layout stage to extracted sign-off, on the worst endpoints
#
# tclsh scripts/stage_margins.tcl REPORTS OUT.rst CONFIG
# REPORTS holds the endpoint slacks that the stages write (place, cts, groute)
# and those on OpenRCX parasitics of the final layout (signoff). The margins
# and the SRAM write pins come from the block's configuration.

lassign $argv reports out_file config
source $config
set count 200
set stages [list place "placement" $place_setup_margin cts "clock tree" $cts_setup_margin \
  groute "global route" $groute_setup_margin]

proc read_slacks {file} {
  set slacks [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set slacks [lindex $line 1] [lindex $line 0]
  }
  close $channel
  return $slacks
}

proc median {values} {
  set sorted [lsort -real $values]
  set size [llength $sorted]
  if {$size % 2} {
    return [lindex $sorted [expr {$size / 2}]]
  }
  expr {([lindex $sorted [expr {$size / 2 - 1}]] + [lindex $sorted [expr {$size / 2}]]) / 2.0}
}

# Endpoints
# Each stage is judged on its own worst endpoints, whose slack its margin
# guards. Every SRAM write input is shown besides, since those lose the early
# SRAM clock only behind the tree.
set signoff [read_slacks $reports/signoff_endpoints.txt]
set sram_ends [dict create]
dict for {pin slack} $signoff {
  foreach pattern $sram_write_pins {
    if {[string match $pattern $pin]} {
      dict set sram_ends $pin $slack
    }
  }
}

# Loss from a stage to sign-off on a set of endpoints
proc stage_row {stage_slacks ends margin} {
  set losses {}
  set over 0
  set worst_stage 1e9
  foreach pin $ends {
    if {![dict exists $::signoff $pin]} {
      error "stage_margins: $pin has no slack at sign-off"
    }
    set stage_slack [dict get $stage_slacks $pin]
    set loss [expr {$stage_slack - [dict get $::signoff $pin]}]
    lappend losses $loss
    set worst_stage [expr {min($worst_stage, $stage_slack)}]
    if {$loss > $margin} {
      incr over
    }
  }
  list $worst_stage [tcl::mathfunc::max {*}$losses] [median $losses] $over
}

set table {}
set failed 0
foreach {key name margin} $stages {
  set slacks [read_slacks $reports/${key}_endpoints.txt]
  set worst [lmap {pin slack} [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]] {set pin}]
  lassign [stage_row $slacks $worst $margin] worst_stage largest median over
  lappend table [list $name $margin "$count worst" [llength $worst] $worst_stage $largest $median $over]
  if {$over > 0} {
    incr failed
  }
  lassign [stage_row $slacks [dict keys $sram_ends] $margin] worst_stage largest median over
  lappend table [list $name $margin "SRAM writes" [dict size $sram_ends] $worst_stage $largest $median $over]
}

# Table
set rule "=============  ======  ===========  =====  ===========  ==========  ===========  ====="
set out [open $out_file w]
puts $out $rule
puts $out "stage          margin  endpoints    count  worst slack  worst loss  median loss  over"
puts $out $rule
foreach row $table {
  puts $out [format "%-13s  %6d  %-11s  %5d  %11.1f  %10.1f  %11.1f  %5d" {*}$row]
}
puts $out $rule
puts $out ""
puts $out [format "Worst slack at sign-off: %.1f ps over all endpoints, %.1f ps over the %d SRAM write inputs." \
  [tcl::mathfunc::min {*}[dict values $signoff]] [tcl::mathfunc::min {*}[dict values $sram_ends]] [dict size $sram_ends]]
close $out

puts "stage_margins: [expr {$failed ? "$failed stages over their margin" : "every stage within its margin"}]"
exit [expr {$failed > 0}]
