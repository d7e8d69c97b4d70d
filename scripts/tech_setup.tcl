#!/usr/bin/env tclsh
# Technology set-up from the installed ASAP7 platform: excluded cells, SLVT cap, layers per level,
# site, taps, fill and scan twins
#
# usage: tclsh scripts/tech_setup.tcl ?-settings FILE? ?-out DIR? ?-platform DIR?

proc fail {message} {
    puts stderr "tech_setup: error: $message"
    exit 1
}

proc note {message} {
    puts "tech_setup: $message"
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom utf-8 $data]
}

# Variables of a make file, with += and line continuations, expanded against known values
proc read_make_variables {path known} {
    set text [string map [list "\\\n" " "] [read_text $path]]
    set values $known
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([+?:]?=)\s*(.*)$} $line -> name operator value]} {
            continue
        }
        set value [string trim [regsub {\s+} $value " "]]
        switch -- $operator {
            "+=" {
                if {[dict exists $values $name]} {
                    set value "[dict get $values $name] $value"
                }
                dict set values $name $value
            }
            "?=" {
                if {![dict exists $values $name]} {
                    dict set values $name $value
                }
            }
            default {
                dict set values $name $value
            }
        }
    }
    return $values
}

proc expand {text values} {
    while {[regexp {\$\(([A-Za-z_][A-Za-z0-9_]*)\)} $text -> name]} {
        if {![dict exists $values $name]} {
            fail "platform variable $name is not defined"
        }
        set text [string map [list "\$($name)" [dict get $values $name]] $text]
    }
    return $text
}

# Cell name -> {flop latch scan edge async outputs}
proc read_liberty_cells {path} {
    set cells {}
    set name ""
    set lines [regexp -all -inline -line {^\s*(?:cell|pin|direction|ff|latch|clocked_on|clear|preset)\s*[(:].*$} [read_text $path]]
    foreach line $lines {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            if {$name ne ""} {
                dict set cells $name [list $flop $latch [expr {"SE" in $pins && "SI" in $pins}] $edge $async [lsort $outputs]]
            }
            set name $cell
            set flop 0
            set latch 0
            set edge rise
            set async 0
            set pins {}
            set outputs {}
            set pin ""
        } elseif {$name eq ""} {
            continue
        } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {^\s*direction\s*:\s*output} $line] && $pin ne ""} {
            lappend outputs $pin
        } elseif {[regexp {^\s*ff\s*\(} $line]} {
            set flop 1
        } elseif {[regexp {^\s*latch\s*\(} $line]} {
            set latch 1
        } elseif {[regexp {^\s*clocked_on\s*:\s*"\s*!} $line]} {
            set edge fall
        } elseif {[regexp {^\s*(clear|preset)\s*:} $line]} {
            set async 1
        }
    }
    if {$name ne ""} {
        dict set cells $name [list $flop $latch [expr {"SE" in $pins && "SI" in $pins}] $edge $async [lsort $outputs]]
    }
    return $cells
}

proc matching_cells {pattern cells} {
    set found {}
    foreach name [dict keys $cells] {
        if {[string match $pattern $name]} {
            lappend found $name
        }
    }
    return $found
}

# Routing layers of a technology LEF, bottom first
proc read_routing_layers {path} {
    set layers {}
    set name ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            continue
        }
        if {$name ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
            lappend layers $name
            set name ""
        }
        if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $name} {
            set name ""
        }
    }
    return $layers
}

# Supply pin names of the cells in a cell LEF, power then ground
proc read_supply_pins {path} {
    set pins [dict create POWER {} GROUND {}]
    set pin ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line -> use]} {
            if {$pin ni [dict get $pins $use]} {
                dict lappend pins $use $pin
            }
        }
    }
    list [dict get $pins POWER] [dict get $pins GROUND]
}

# command line

set settings_path scripts/tech_settings.tcl
set out_dir build/tech
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
    set platform_dir ""
}
foreach {option value} $argv {
    switch -- $option {
        -settings { set settings_path $value }
        -out { set out_dir $value }
        -platform { set platform_dir $value }
        default { fail "unknown option $option" }
    }
}
if {$platform_dir eq "" || ![file isdirectory $platform_dir]} {
    fail "no ASAP7 platform folder (set FLOW_HOME or give -platform)"
}

# settings

set settings_text [regsub -all -line {^\s*#.*$} [read_text $settings_path] ""]
if {[catch {dict size $settings_text}]} {
    fail "$settings_path is not a list of names and values"
}
set settings $settings_text
foreach key [dict keys $settings] {
    if {$key ni {vt_flavours slvt_max_percent dont_use levels}} {
        fail "$settings_path: unknown setting $key"
    }
}
foreach key {vt_flavours slvt_max_percent dont_use levels} {
    if {![dict exists $settings $key]} {
        fail "$settings_path: setting $key is missing"
    }
}

# platform

set config_path [file join $platform_dir config.mk]
set platform [read_make_variables $config_path [dict create PLATFORM_DIR $platform_dir LIB_MODEL NLDM]]
dict set platform LIB_DIR [file join $platform_dir lib NLDM]
foreach name {TECH_LEF MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS WC_NLDM_LIB_FILES_T BC_NLDM_LIB_FILES_T TC_NLDM_LIB_FILES_T} {
    if {![dict exists $platform $name]} {
        fail "$config_path does not set $name"
    }
}
# Names with one threshold flavour, such as the tap cell, take the platform's
# default flavour, RVT.
if {"RVT" ni [dict get $settings vt_flavours]} {
    fail "vt_flavours must hold RVT, the flavour of the tap cell"
}
dict set platform PRIMARY_VT_TAG R
foreach name {PLACE_SITE TAP_CELL_NAME TAPCELL_TCL FILL_CELLS_T} {
    if {![dict exists $platform $name]} {
        fail "$config_path does not set $name"
    }
}
set tech_lef [expand [dict get $platform TECH_LEF] $platform]
set kit_dont_use [expand [dict get $platform DONT_USE_CELLS] $platform]
set kit_min_layer [dict get $platform MIN_ROUTING_LAYER]
set kit_max_layer [dict get $platform MAX_ROUTING_LAYER]

set flavour_tags {LVT L RVT R SLVT SL}
set flavours [dict get $settings vt_flavours]
if {![llength $flavours]} {
    fail "vt_flavours is empty"
}
foreach flavour $flavours {
    if {![dict exists $flavour_tags $flavour]} {
        fail "unknown threshold flavour $flavour (the kit has [dict keys $flavour_tags])"
    }
}

set libraries {}
set cell_lefs {}
foreach corner {WC TC BC} role {slow typical fast} {
    set files {}
    foreach flavour $flavours {
        set tag [dict get $flavour_tags $flavour]
        foreach template [expand [dict get $platform ${corner}_NLDM_LIB_FILES_T] $platform] {
            set path [string map [list PLACEHOLDER $tag] $template]
            if {![file readable $path]} {
                fail "Liberty file $path is missing"
            }
            lappend files $path
        }
    }
    dict set libraries $role $files
}
foreach flavour $flavours {
    set tag [dict get $flavour_tags $flavour]
    set path [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    if {![file readable $path]} {
        fail "cell LEF $path is missing"
    }
    lappend cell_lefs $path
}

# site, taps and fill

set site [expand [dict get $platform PLACE_SITE] $platform]
set tap_cell [expand [dict get $platform TAP_CELL_NAME] $platform]
set tapcell_script [expand [dict get $platform TAPCELL_TCL] $platform]
if {![regexp {\-distance\s+([0-9.]+)} [read_text $tapcell_script] -> tap_distance]} {
    fail "$tapcell_script gives no tap distance"
}
# The platform lists fill from the narrowest up. Fill is offered widest first,
# in every flavour, so that each gap takes the flavour of its neighbours.
set fill_cells [lmap name [lreverse [expand [dict get $platform FILL_CELLS_T] $platform]] {string cat $name *}]

set supply_pins {}
foreach path $cell_lefs {
    lassign [read_supply_pins $path] power ground
    if {[llength $power] != 1 || [llength $ground] != 1} {
        fail "$path: the cells must have one power and one ground pin name, not ($power) and ($ground)"
    }
    if {$supply_pins ne "" && $supply_pins ne [list $power $ground]} {
        fail "$path: supply pins $power and $ground differ from the other cell LEFs"
    }
    set supply_pins [list $power $ground]
}

set cells {}
foreach path [dict get $libraries slow] {
    set cells [dict merge $cells [read_liberty_cells $path]]
}
note "[dict size $cells] cells in [llength [dict get $libraries slow]] slow Liberty files"

# excluded cells: the kit's own list first

set excluded {}
set reasons {}
foreach pattern $kit_dont_use {
    set found [matching_cells $pattern $cells]
    dict set reasons $pattern "excluded by the platform"
    foreach name $found {
        dict set excluded $name $pattern
    }
}

# flops that the scan swap cannot replace

set scan_kinds {}
dict for {name properties} $cells {
    lassign $properties flop latch scan edge async outputs
    if {$flop && $scan} {
        dict set scan_kinds [list $edge $async $outputs] $name
    }
}
if {![dict size $scan_kinds]} {
    fail "the slow Liberty files hold no scan flop"
}
dict for {name properties} $cells {
    lassign $properties flop latch scan edge async outputs
    if {!$flop || $scan} {
        continue
    }
    if {[dict exists $scan_kinds [list $edge $async $outputs]]} {
        continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} $name {_ASAP7_75t_*} pattern
    set reason "no scan flop with the same clock edge, output pins ([join $outputs {, }])"
    if {$async} {
        append reason " and asynchronous controls"
    }
    dict set reasons $pattern $reason
    dict set excluded $name $pattern
}

# scan twins
# A plain flop becomes the scan flop of the same clock edge, outputs, drive and
# flavour. A falling-edge flop would shift in the same cycle as the flop before
# it on a chain, so only rising-edge flops get a twin.

set scan_twins {}
set register_cells {}
dict for {name properties} $cells {
    lassign $properties flop latch scan edge async outputs
    if {$flop || $latch} {
        lappend register_cells $name
    }
    if {!$flop || $scan || $edge ne "rise" || ![regexp {^[A-Z]+x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
        continue
    }
    dict for {twin twin_properties} $cells {
        if {[lindex $twin_properties 2] && [lreplace $twin_properties 2 2] eq [lreplace $properties 2 2] &&
            [regexp "^\[A-Z\]+x$drive$suffix\$" $twin]} {
            dict set scan_twins $name $twin
        }
    }
}
set register_cells [lsort $register_cells]
set scan_twins [dict create {*}[concat {*}[lsort -index 0 [lmap {name twin} $scan_twins {list $name $twin}]]]]
if {![dict size $scan_twins]} {
    fail "no plain flop of the kit has a scan twin"
}

# the project's own exclusions

foreach entry [dict get $settings dont_use] {
    if {[llength $entry] != 2} {
        fail "dont_use entry \"$entry\" must be a pattern and a reason"
    }
    lassign $entry pattern reason
    set found [matching_cells $pattern $cells]
    if {![llength $found]} {
        fail "dont_use pattern $pattern matches no cell of the kit"
    }
    if {![dict exists $reasons $pattern]} {
        dict set reasons $pattern $reason
    }
    foreach name $found {
        if {![dict exists $excluded $name]} {
            dict set excluded $name $pattern
        }
    }
}

# The list only ever grows, but check it all the same: every cell the kit bars stays barred.
foreach pattern $kit_dont_use {
    foreach name [matching_cells $pattern $cells] {
        if {![dict exists $excluded $name]} {
            fail "$name is excluded by the platform but not by the generated list"
        }
    }
}

set usable_flops 0
dict for {name properties} $cells {
    lassign $properties flop latch scan edge async outputs
    if {$flop && !$scan && ![dict exists $excluded $name]} {
        incr usable_flops
    }
}
if {$usable_flops == 0} {
    fail "the excluded cells leave synthesis no flop"
}
set patterns [lsort -unique [dict values $excluded]]
note "[dict size $excluded] cells excluded by [llength $patterns] patterns, $usable_flops plain flops usable"

# SLVT cap

set slvt_max [dict get $settings slvt_max_percent]
if {![string is double -strict $slvt_max] || $slvt_max < 0 || $slvt_max > 100} {
    fail "slvt_max_percent must be a number from 0 to 100, not \"$slvt_max\""
}
if {$slvt_max > 0 && "SLVT" ni $flavours} {
    fail "slvt_max_percent is $slvt_max but SLVT is not among vt_flavours"
}

# layers per level

set routing_layers [read_routing_layers $tech_lef]
foreach layer [list $kit_min_layer $kit_max_layer] {
    if {$layer ni $routing_layers} {
        fail "platform routing layer $layer is not a routing layer of $tech_lef"
    }
}
set kit_min_index [lsearch $routing_layers $kit_min_layer]
set kit_max_index [lsearch $routing_layers $kit_max_layer]
set layer_limits {}
dict for {level limits} [dict get $settings levels] {
    foreach key [dict keys $limits] {
        if {$key ni {signal straps}} {
            fail "level $level: unknown key $key"
        }
    }
    foreach key {signal straps} {
        if {![dict exists $limits $key] || [llength [dict get $limits $key]] != 2} {
            fail "level $level: $key must name a bottom and a top layer"
        }
        foreach layer [dict get $limits $key] {
            if {$layer ni $routing_layers} {
                fail "level $level: $layer is not a routing layer of the kit ([join $routing_layers { }])"
            }
        }
        lassign [dict get $limits $key] bottom top
        if {[lsearch $routing_layers $bottom] > [lsearch $routing_layers $top]} {
            fail "level $level: $key layers $bottom and $top are in the wrong order"
        }
    }
    lassign [dict get $limits signal] bottom top
    if {[lsearch $routing_layers $top] > $kit_max_index} {
        fail "level $level: signals up to $top go above the platform's top routing layer $kit_max_layer"
    }
    # The kit routes signals from M2 up, so a lower bottom layer is raised to it.
    if {[lsearch $routing_layers $bottom] < $kit_min_index} {
        set bottom $kit_min_layer
    }
    lassign [dict get $limits straps] strap_bottom strap_top
    dict set layer_limits $level [list $bottom $top $strap_bottom $strap_top]
    note "$level: signals $bottom to $top, power straps $strap_bottom to $strap_top"
}

# outputs

file mkdir $out_dir

set channel [open [file join $out_dir dont_use.txt] w]
foreach pattern $patterns {
    puts $channel $pattern
}
close $channel

set channel [open [file join $out_dir report.txt] w]
puts $channel "platform  $platform_dir"
puts $channel "settings  $settings_path"
puts $channel ""
puts $channel "excluded cell patterns"
foreach pattern $patterns {
    set count [llength [lsearch -all [dict values $excluded] $pattern]]
    puts $channel [format "  %-24s %4d cells  %s" $pattern $count [dict get $reasons $pattern]]
}
puts $channel ""
puts $channel "SLVT at most $slvt_max % of cells"
puts $channel ""
puts $channel "site $site, tap cell $tap_cell every $tap_distance um, supply pins [join $supply_pins { and }]"
puts $channel "fill  [join $fill_cells { }]"
puts $channel ""
puts $channel "scan twins"
dict for {name twin} $scan_twins {
    puts $channel "  $name -> $twin"
}
puts $channel ""
puts $channel "layers"
dict for {level limits} $layer_limits {
    lassign $limits bottom top strap_bottom strap_top
    puts $channel "  $level  signals $bottom to $top, power straps $strap_bottom to $strap_top"
}
close $channel

set channel [open [file join $out_dir tech.mk] w]
puts $channel "TECH_DONT_USE = $patterns"
puts $channel "TECH_SLVT_MAX_PERCENT = $slvt_max"
puts $channel "TECH_VT_FLAVOURS = $flavours"
puts $channel "TECH_LEF = $tech_lef"
puts $channel "TECH_CELL_LEFS = $cell_lefs"
dict for {role files} $libraries {
    puts $channel "TECH_LIB_[string toupper $role] = $files"
}
dict for {level limits} $layer_limits {
    lassign $limits bottom top strap_bottom strap_top
    puts $channel "TECH_${level}_MIN_LAYER = $bottom"
    puts $channel "TECH_${level}_MAX_LAYER = $top"
    puts $channel "TECH_${level}_STRAP_LAYERS = $strap_bottom $strap_top"
}
close $channel

set channel [open [file join $out_dir tech.tcl] w]
puts $channel [list set tech_dont_use $patterns]
puts $channel [list set tech_slvt_max_percent $slvt_max]
puts $channel [list set tech_vt_flavours $flavours]
puts $channel [list set tech_lef $tech_lef]
puts $channel [list set tech_cell_lefs $cell_lefs]
dict for {role files} $libraries {
    puts $channel [list set tech_lib_$role $files]
}
puts $channel [list set tech_site $site]
puts $channel [list set tech_power_pin [lindex $supply_pins 0]]
puts $channel [list set tech_ground_pin [lindex $supply_pins 1]]
puts $channel [list set tech_tap_cell $tap_cell]
puts $channel [list set tech_tap_distance $tap_distance]
puts $channel [list set tech_fill_cells $fill_cells]
puts $channel [list set tech_scan_twins $scan_twins]
puts $channel [list set tech_register_cells $register_cells]
dict for {level limits} $layer_limits {
    puts $channel [list set tech_layers($level) $limits]
}
close $channel

note "wrote [file join $out_dir dont_use.txt], report.txt, tech.mk and tech.tcl"
