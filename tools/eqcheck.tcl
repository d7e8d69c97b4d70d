#!/usr/bin/env tclsh
# Equivalence of a netlist with its RTL, or with a reference netlist: gatesyn writes the reference, eqcheck proves
#
# tclsh tools/eqcheck.tcl -top NAME -files LIST -netlist FILE -stages DIR -libs {FILES} -clocks {NAMES}
#                         -work DIR ?-blackbox {MODULES}? ?-constants {NAME VALUE ..}? ?-remove_ports {NAMES}?
#                         ?-registers paired|free? ?-threads N? ?-wall SECONDS?
# tclsh tools/eqcheck.tcl -top NAME -reference NETLIST -netlist FILE -libs {FILES} -clocks {NAMES} -work DIR
#                         ?-ignore_cells {PATTERNS}? ..

set options [dict create -constants {} -blackbox {} -remove_ports {} -registers paired -threads 8 -wall 3600 \
    -reference {} -stages {} -ignore_cells {}]
foreach {name value} $argv {
    dict set options $name $value
}
set required {-top -netlist -libs -clocks -work}
if {[dict get $options -reference] eq ""} {
    lappend required -files -stages
}
foreach name $required {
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

# Outputs that only the layout drives, such as the scan chain ends, are taken off
# the copy of each netlist as they are off a reference from the RTL, and stay as
# wires.
set remove_ports [dict get $options -remove_ports]
proc copy_netlist {from to ports} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> list]} {
        puts stderr "eqcheck.tcl: no module header in $from"
        exit 4
    }
    lassign $list first last
    set names [lmap name [split [string range $text $first $last] ","] {string trim $name}]
    set kept {}
    foreach name $names {
        if {$name ni $ports} {
            lappend kept $name
        }
    }
    if {[llength $kept] != [llength $names] - [llength $ports]} {
        puts stderr "eqcheck.tcl: not every one of $ports is a port of $from"
        exit 4
    }
    set text [string replace $text $first $last "\n    [join $kept ",\n    "]"]
    foreach port $ports {
        regsub -line "^(\\s*)output(\\s.*\\s|\\s)$port;\\s*\$" $text "\\1wire\\2$port;" text
    }
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
}

if {[dict get $options -reference] ne ""} {
    # reference netlist, for a netlist edited after synthesis
    copy_netlist [dict get $options -reference] [file join $work in ref.v] $remove_ports
    set golden_inputs {'in/ref.v'}
    set candidate_inputs {'in/synth.v'}
    set findings {}
} else {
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
    foreach port $remove_ports {
        lappend library_words --remove-port $port
    }
    if {[catch {exec gatesyn ref --top $top {*}$library_words -o [file join $work in ref.v] \
            --findings [file join $work in ref.findings] {*}$files >@stdout 2>@stderr}]} {
        puts stderr "eqcheck.tcl: no reference for $top"
        exit 4
    }
    set golden_inputs {['in/ref.v', 'in/ref.v.boxes']}
    set candidate_inputs {['in/synth.v', 'in/ref.v.boxes']}
    set findings [file join $work in ref.findings]
}
copy_netlist [dict get $options -netlist] [file join $work in synth.v] $remove_ports
if {[dict get $options -stages] ne ""} {
    file copy [dict get $options -stages] [file join $work in stages]
}

# An x, an undriven net or a full_case in the RTL lets the netlist choose that value.
set golden_x free
if {$findings ne ""} {
    set channel [open $findings]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            set golden_x dont_care
        }
    }
    close $channel
}

# job
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set job [list \
    "input_paths:" \
    "  - $golden_inputs" \
    "  - $candidate_inputs" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: [quoted [dict get $options -libs]]" \
    "coarse_cells: true" \
    "golden_x: $golden_x" \
    "clock: [quoted $clocks]"]
if {[dict get $options -stages] ne ""} {
    lappend job {hints: ['in/stages']}
}

# Fill and decap cells of a routed netlist have no function.
if {[llength [dict get $options -ignore_cells]]} {
    lappend job "ignored_cells: [quoted [dict get $options -ignore_cells]]"
}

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
    # compare points that the diagnosis found to differ, one a line
    if {![catch {package require json}] && [file exists report.json]} {
        set channel [open report.json]
        set report [json::json2dict [read $channel]]
        close $channel
        if {[dict exists $report diagnosis failing]} {
            foreach point [dict get $report diagnosis failing] {
                puts stderr "eqcheck.tcl: differs: [dict get $point candidate]"
            }
        }
    }
    exit $code
}
if {[dict get $options -reference] ne ""} {
    puts "eqcheck.tcl: $top netlist proved equal to [dict get $options -reference]"
} else {
    puts "eqcheck.tcl: $top netlist proved equal to the RTL"
}
