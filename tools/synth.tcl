# Synthesis of one level with gatesyn
#
# gatesyn tools/synth.tcl -top NAME -files LIST -sdc FILE -tech FILE -out DIR
#                         ?-threads N? ?-blackbox {MODULES}? ?-macro_libs {FILES}? ?-macro_lefs {FILES}?

set options [dict create -threads 1 -blackbox {} -macro_libs {} -macro_lefs {}]
foreach {name value} $argv {
    dict set options $name $value
}
foreach name {-top -files -sdc -tech -out} {
    if {![dict exists $options $name]} {
        error "synth.tcl: $name is missing"
    }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out
set_thread_count [dict get $options -threads]

# libraries: the cells first, since the first file sets the units, then the macros
source [dict get $options -tech]
read_liberty {*}$tech_lib_slow
if {[llength [dict get $options -macro_libs]]} {
    read_liberty {*}[dict get $options -macro_libs]
}
set_dont_use $tech_dont_use

# wires of the process
read_lef $tech_lef {*}$tech_cell_lefs {*}[dict get $options -macro_lefs]
flow_source [file join [file dirname [file dirname $tech_lef]] setRC.tcl]

# sources
set channel [open [dict get $options -files]]
set files [split [string trim [read $channel]] "\n"]
close $channel
set boxes {}
foreach module [dict get $options -blackbox] {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$files

# Registers keep their names and their stored polarity, so that equivalence and the
# sign-off comparison with the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# The clock gates that the RTL places stay, also where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages [file join $out stages]

# netlist and reports
write_netlist [file join $out synth.v]
write_register_record [file join $out registers.tsv]
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cell_usage.txt]
report_estimate > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out paths.txt]

# cell counts by kind and threshold flavour
set counts [dict create cells 0 standard_cells 0 flops 0 async_flops 0 clock_gates 0 buffers 0 ties 0 macros 0 blocks 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[string match fakeregfile_* $master]} {
        dict incr counts macros
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts blocks
        continue
    }
    dict incr counts standard_cells
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    }
    if {[string match DFFASR* $master]} {
        dict incr counts async_flops
    }
    if {[string match ICG* $master]} {
        dict incr counts clock_gates
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        dict incr counts buffers
    }
    if {[string match TIE* $master]} {
        dict incr counts ties
    }
}
set standard [dict get $counts standard_cells]
set slvt_percent [expr {$standard ? 100.0 * [dict get $counts SLVT] / $standard : 0.0}]
set slack [worst_slack -max]

set channel [open [file join $out counts.txt] w]
dict for {name value} $counts {
    puts $channel [format "%-16s %8d" $name $value]
}
puts $channel [format "%-16s %8.1f" slvt_percent $slvt_percent]
puts $channel [format "%-16s %8.1f" worst_slack_ps $slack]
close $channel
puts [format "synth.tcl: %s: %d cells (%d standard, %d flops, %d macros), SLVT %.1f%%, worst slack %.1f ps" \
    $top [dict get $counts cells] $standard [dict get $counts flops] [dict get $counts macros] $slvt_percent $slack]

# The SLVT share is capped by the technology set-up, and gatesyn has no cap of its own.
if {$slvt_percent > $tech_slvt_max_percent} {
    puts "synth.tcl: SLVT share $slvt_percent% is over the cap of $tech_slvt_max_percent%"
    exit 1
}
