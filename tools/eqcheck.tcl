#!/usr/bin/env tclsh
# Equivalence of a synthesized netlist with its RTL: gatesyn writes the reference, eqcheck proves
#
# tclsh tools/eqcheck.tcl -top NAME -files LIST -netlist FILE -stages DIR -libs {FILES} -clocks {NAMES}
#                         -work DIR ?-blackbox {MODULES}? ?-constants {NAME VALUE ..}? ?-remove_ports {NAMES}?
#                         ?-registers paired|free? ?-threads N? ?-wall SECONDS?

set options [dict create -constants {} -blackbox {} -remove_ports {} -registers paired -threads 8 -wall 3600]
foreach {name value} $argv {
    dict set options $name $value
}
foreach name {-top -files -netlist -stages -libs -clocks -work} {
    if {![dict exists $options $name]} {
        puts stderr "eqcheck.tcl: $name is missing"
        exit 4
    }
}
set top [dict get $options -top]
set clocks [dict get $options -clocks]

# eqcheck refuses paths through links and inputs in its own folder, so it works in the
# real folder with its inputs one level below.
set work [file normalize [dict get $options -work]]
file delete -force $work
file mkdir [file join $work in]

# reference from the RTL
set channel [open [dict get $options -files]]
set files [split [string trim [read $channel]] "\n"]
close $channel
set library_words {}
foreach library [dict get $options -libs] {
    lappend library_words --lib $library
}
foreach module [dict get $options -blackbox] {
    lappend library_words --blackbox $module
}
foreach port [dict get $options -remove_ports] {
    lappend library_words --remove-port $port
}
if {[catch {exec gatesyn ref --top $top {*}$library_words -o [file join $work in ref.v] \
        --findings [file join $work in ref.findings] {*}$files >@stdout 2>@stderr}]} {
    puts stderr "eqcheck.tcl: no reference for $top"
    exit 4
}

# Outputs that only the layout drives, such as the scan chain ends, are taken off
# the copy of the netlist as they are off the reference, and stay as wires. The
# netlist writer puts the module name and each port on a line of its own.
set remove_ports [dict get $options -remove_ports]
set channel [open [dict get $options -netlist]]
set lines [split [read $channel] "\n"]
close $channel
set header_end [lsearch -regexp $lines {\);\s*$}]
set header [list [lindex $lines 0]]
foreach line [lrange $lines 1 $header_end] {
    if {[string trim $line " \t,);"] ni $remove_ports} {
        lappend header $line
    }
}
lset header end [regsub {,\s*$} [lindex $header end] {);}]
if {[llength $header] != $header_end + 1 - [llength $remove_ports]} {
    puts stderr "eqcheck.tcl: not every one of $remove_ports is a port of [dict get $options -netlist]"
    exit 4
}
set body {}
foreach line [lrange $lines [expr {$header_end + 1}] end] {
    if {[regexp {^(\s*)output(\s.*\s|\s)(\S+);\s*$} $line -> indent range name] && $name in $remove_ports} {
        set line "${indent}wire$range$name;"
    }
    lappend body $line
}
set channel [open [file join $work in synth.v] w]
puts -nonewline $channel [join [concat $header $body] "\n"]
close $channel
file copy [dict get $options -stages] [file join $work in stages]

# An x, an undriven net or a full_case in the RTL lets the netlist choose that value.
set golden_x free
set channel [open [file join $work in ref.findings]]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel

# job
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set job [list \
    "input_paths:" \
    {  - ['in/ref.v', 'in/ref.v.boxes']} \
    {  - ['in/synth.v', 'in/ref.v.boxes']} \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: [quoted [dict get $options -libs]]" \
    "coarse_cells: true" \
    "golden_x: $golden_x" \
    "clock: [quoted $clocks]" \
    {hints: ['in/stages']}]

# Registers are paired one to one where the RTL leaves no value open. Every ASAP7 flop has
# only an inverted output, so each holds the complement of its RTL twin. An x in the RTL
# needs free registers, so the proof then holds from a few clocks after power-up on.
# A netlist in which synthesis merged registers or clock gates asks for free registers too.
if {$golden_x eq "free" && [dict get $options -registers] eq "paired"} {
    lappend job "registers: paired" "controls: plain" "polarity: either"
} elseif {$golden_x eq "free"} {
    lappend job "mode: settled"
    puts "eqcheck.tcl: registers of $top are not paired, as asked"
} else {
    lappend job "mode: settled"
    puts "eqcheck.tcl: the RTL of $top leaves values open (see ref.findings), so registers are not paired"
}

# With more than one clock the guard against pulses between domains does not apply.
if {[llength $clocks] > 1} {
    lappend job "control_rule: off"
}
if {[dict size [dict get $options -constants]]} {
    set held [lmap {name value} [dict get $options -constants] {string cat $name ": " $value}]
    lappend job "constants: {[join $held {, }]}"
}
lappend job \
    "threads: [dict get $options -threads]" \
    "budget_wall_s: [dict get $options -wall]" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"
set channel [open [file join $work job.yaml] w]
puts $channel [join $job "\n"]
close $channel

cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result details]
if {$status} {
    set code [lindex [dict get $details -errorcode] 2]
    if {$code eq ""} {
        set code 5
    }
    puts stderr "eqcheck.tcl: $top is not proved equal (exit $code), see $work/report.json"
    exit $code
}
puts "eqcheck.tcl: $top netlist proved equal to the RTL"
