source flow/common.tcl
read_db $::env(CHECK_ODB)
read_constraints

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline
check outline [expr {2 * [$die dx] == 3 * [$die dy]}] [format "die %.3f x %.3f um" $die_width $die_height]

# starting utilization: synthesized cells without buffers and the macros over the core
set synthesized 0.0
set netlist [open $::env(CHECK_NETLIST) r]
foreach line [split [read $netlist] "\n"] {
    if {![regexp {^\s*(sg13g2_\w+)\s+\S+\s*\(} $line -> cell]} continue
    if {[string match sg13g2_buf_* $cell]} continue
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "no LEF view of $cell" }
    set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $netlist
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set placed_area [expr {$placed_area + $area}]
    }
}
set starting [expr {100 * ($synthesized + $macro_area) / $core_area}]
set now [expr {100 * ($placed_area + $macro_area) / $core_area}]
check utilization [expr {abs($starting - 52.0) <= 0.5}] [format "%.2f%% at the floorplan, %.2f%% placed" $starting $now]

# keep-out: Metal1 to Metal3 obstructions on one box, inside a hard placement blockage at most a row larger
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100)} {
        lappend blockages [$blockage getBBox]
    }
}
# Obstructions on Metal4 and Metal5 alone are the monitor access window, which is checked below.
set boxes {}
set windows {}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq "NULL"} continue
    set layer [[$shape getTechLayer] getName]
    set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$layer in {Metal4 Metal5}} { dict lappend windows $corners $layer } else { dict lappend boxes $corners $layer }
}
set keepout_ok [expr {[llength $blockages] == 1 && [dict size $boxes] == 1}]
check keepout_shapes $keepout_ok "[llength $blockages] hard placement blockages, [dict size $boxes] obstruction boxes"
if {$keepout_ok} {
    set keepout [lindex [dict keys $boxes] 0]
    lassign $keepout x0 y0 x1 y1
    set placement [lindex $blockages 0]
    set row [[lindex [$block getRows] 0] getSite]
    set margin [$row getHeight]
    check keepout_layers [expr {[lsort [dict get $boxes $keepout]] eq {Metal1 Metal2 Metal3}}] \
        "routing obstructions on [lsort [dict get $boxes $keepout]]"
    check keepout_placement [expr {[$placement xMin] <= $x0 && [$placement xMax] >= $x1 &&
        [$placement yMin] <= $y0 && [$placement yMax] >= $y1 && $x0 - [$placement xMin] <= $margin &&
        [$placement xMax] - $x1 <= $margin && $y0 - [$placement yMin] <= $margin && [$placement yMax] - $y1 <= $margin}] \
        "placement blockage covers the obstruction with at most a row to spare"
    set share [expr {100.0 * [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]] / ($die_width * $die_height)}]
    check keepout_size [expr {$share >= 5.5 && $share <= 6.5}] [format "%.2f%% of the outline" $share]
    set window_ok [expr {[dict size $windows] == 1}]
    if {$window_ok} {
        lassign [lindex [dict keys $windows] 0] wx0 wy0 wx1 wy1
        set window_ok [expr {[lsort [lindex [dict values $windows] 0]] eq {Metal4 Metal5} &&
            $wx0 >= $x0 && $wx1 <= $x1 && $wy0 >= $y0 && $wy1 <= $y1}]
    }
    check monitor_window $window_ok "[dict size $windows] boxes on Metal4 and Metal5 alone, planned one inside the keep-out"
    set x_off [expr {[um [expr {$x0 + $x1}]] / 2 - $die_width / 3}]
    set y_off [expr {[um [expr {$y0 + $y1}]] / 2 - $die_height / 2}]
    check keepout_center [expr {abs($x_off) <= 4 && abs($y_off) <= 4}] \
        [format "center %.2f %.2f um from W/3 and H/2" $x_off $y_off]
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} { incr inside }
    }
    check keepout_empty [expr {$inside == 0}] "$inside cells inside"
}

# macros: place and orientation, pins toward their logic
array set orientation {
    u_raw0 R0 u_bank0 R0 u_acc0 R0 u_acc2 MX u_acc3 R0 u_raw1 MX u_bank1 MX u_acc1 MX u_cand {R0 MX}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(u_(?:raw|bank|acc)[0-9]|u_cand)[./]u_macro$} [$inst getName] -> name]} {
        check macro_name 0 "[$inst getName] is no planned macro"
        continue
    }
    set macro_box($name) [$inst getBBox]
    check macro_orientation_$name [expr {[$inst getOrient] in $orientation($name)}] "[$inst getOrient], planned $orientation($name)"
}
check macro_count [expr {[array size macro_box] == 9}] "[array size macro_box] of 9 macros"
if {[array size macro_box] == 9} {
    check macro_corners [expr {[$macro_box(u_raw0) xMin] == [$core xMin] && [$macro_box(u_raw0) yMax] == [$core yMax] &&
        [$macro_box(u_raw1) xMin] == [$core xMin] && [$macro_box(u_raw1) yMin] == [$core yMin]}] "raw buffers in the west corners"
    check macro_banks [expr {$keepout_ok && [$macro_box(u_bank0) yMax] == [$core yMax] && [$macro_box(u_bank1) yMin] == [$core yMin] &&
        [$macro_box(u_bank0) xMin] < $x1 && [$macro_box(u_bank0) xMax] > $x0 &&
        [$macro_box(u_bank1) xMin] < $x1 && [$macro_box(u_bank1) xMax] > $x0}] "banks north and south of the keep-out"
    set column {u_acc0 u_acc2 u_acc3 u_acc1}
    set ordered 1
    foreach name $column { if {[$macro_box($name) xMax] != [$core xMax]} { set ordered 0 } }
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
        if {[$macro_box($upper) yMin] <= [$macro_box($lower) yMax]} { set ordered 0 }
    }
    if {[$macro_box(u_acc0) yMax] != [$core yMax] || [$macro_box(u_acc1) yMin] != [$core yMin]} { set ordered 0 }
    check macro_column $ordered "u_acc0, u_acc2, u_acc3 and u_acc1 from north to south on the east edge"
    set north [um [expr {[$macro_box(u_acc0) yMin] - [$macro_box(u_acc2) yMax]}]]
    set south [um [expr {[$macro_box(u_acc3) yMin] - [$macro_box(u_acc1) yMax]}]]
    check macro_channels [expr {abs($north - 140) <= 20 && abs($south - 140) <= 20}] [format "channels %.1f and %.1f um" $north $south]
    check macro_cand [expr {[$macro_box(u_cand) yMin] > [$macro_box(u_acc3) yMax] && [$macro_box(u_cand) yMax] < [$macro_box(u_acc2) yMin]}] \
        "u_cand in the middle of the column"
}

# pins: edges by group, Metal2 and Metal3, and the clock pins on Metal4 where their trunks start
set wrong {}
set layers {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    switch -glob $name {
        smp_* { set edge west }
        rpt_* { set edge east }
        default { set edge south }
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            dict set layers $layer 1
            set planned [expr {$name in {clk pclk} ? {Metal4} : {Metal2 Metal3}}]
            if {$layer ni $planned} { lappend wrong "$name on $layer" }
            switch $edge {
                west { set ok [expr {[$shape xMin] == [$die xMin]}] }
                east { set ok [expr {[$shape xMax] == [$die xMax]}] }
                south {
                    set ok [expr {[$shape yMin] == [$die yMin]}]
                    if {[info exists macro_box(u_bank1)] && ([$shape xMin] < [$macro_box(u_bank1) xMax] || [$shape xMax] > [$macro_box(u_acc1) xMin])} {
                        set ok 0
                    }
                }
            }
            if {!$ok} { lappend wrong "$name off the $edge edge" }
        }
    }
}
check pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "samples west, reports east, the rest south between u_bank1 and u_acc1"}]

# routing layers: the flow's settings and what is drawn
set config [open flow/config.mk r]
set text [read $config]
close $config
regexp {MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> config_min
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> config_max
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
check routing_layers [expr {$config_min eq $min_routing_layer && $config_max eq $max_routing_layer &&
    $min_routing_layer in $allowed && $max_routing_layer in $allowed}] \
    "synthesis $config_min to $config_max, stages $min_routing_layer to $max_routing_layer"
set top_layer_shapes 0
foreach net [$block getNets] {
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] eq "NULL"} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "TopMetal2" || ($signal && $layer ni $allowed)} { incr top_layer_shapes }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $signal} {
        foreach layer {TopMetal1 TopMetal2} {
            if {[$wire getLength] > 0 && [odb::dbWire_getLayerLength $wire [$tech findLayer $layer]] > 0} { incr top_layer_shapes }
        }
    }
}
check top_layers [expr {$top_layer_shapes == 0}] "$top_layer_shapes shapes of signals above Metal5 or anything on TopMetal2"

# scan chains
proc domain_of {inst} {
    if {[dict exists $::clk_flops [$inst getName]]} { return clk }
    if {[dict exists $::pclk_flops [$inst getName]]} { return pclk }
    return none
}
set clk_flops {}
set pclk_flops {}
foreach {clock var} {clk clk_flops pclk pclk_flops} {
    foreach cell [get_cells [all_registers -clock $clock -edge_triggered]] {
        dict set $var [[sta::sta_to_db_inst $cell] getName] 1
    }
}

# nets behind buffers and delay cells
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [[lindex $nets $index] getITerms] {
            if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$pin getInst] getMaster] getName]]} {
                set out [[[$pin getInst] findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return $nets
}

proc driver_net {net} {
    while {1} {
        set next ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$pin getInst] getMaster] getName]]} {
                set next [[[$pin getInst] findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return $net }
        set net $next
    }
}

# A synchronizer's first stage takes its D from the other domain, or a constant while a reset port clears it.
proc first_stage {inst} {
    set source [driver_net [[$inst findITerm D] getNet]]
    foreach pin [$source getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        set cell [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $cell]} {
            set reset [driver_net [[$inst findITerm RESET_B] getNet]]
            foreach port [$reset getBTerms] { if {[$port getName] in {rst_n presetn}} { return 1 } }
        }
        set other [domain_of $driver]
        if {$other ne "none" && $other ne [domain_of $inst]} { return 1 }
    }
    return 0
}

set chained {}
set chain_ok 1
set detail {}
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set expected [expr {$index < 7 ? "clk" : "pclk"}]
    set net [$port getNet]
    set length 0
    set domains {}
    set last ""
    set out ""
    while {$net ne "NULL"} {
        set next {}
        set out {}
        foreach branch [buffer_tree $net] {
            foreach pin [$branch getITerms] {
                if {[[$pin getMTerm] getName] eq "SCD"} { lappend next [$pin getInst] }
            }
            foreach port [$branch getBTerms] { lappend out [$port getName] }
        }
        if {[llength $next] > 1} {
            set chain_ok 0
            lappend detail "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        if {![llength $next]} break
        if {[dict exists $chained [$next getName]]} {
            set chain_ok 0
            lappend detail "chain $index meets [$next getName] again"
            break
        }
        dict set chained [$next getName] $index
        dict set domains [domain_of $next] 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set scan_ports [lsearch -all -inline -glob $out scan_out*]
    if {$scan_ports ne [list "scan_out\[$index\]"]} {
        set chain_ok 0
        lappend detail "chain $index ends at '[join $scan_ports]'"
    }
    if {[dict keys $domains] ne $expected} {
        set chain_ok 0
        lappend detail "chain $index holds [dict keys $domains], planned $expected"
    }
    if {$last ne "" && [first_stage $last]} {
        set chain_ok 0
        lappend detail "chain $index ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
if {[dict size $chained] != $scan_flops} {
    set chain_ok 0
    lappend detail "[expr {$scan_flops - [dict size $chained]}] scan flops on no chain"
}
set clk_lengths [lrange $lengths 0 6]
if {[tcl::mathfunc::max {*}$clk_lengths] > 1.1 * [tcl::mathfunc::min {*}$clk_lengths]} {
    set chain_ok 0
    lappend detail "clk chains unbalanced"
}
check scan_chains $chain_ok [expr {$chain_ok ? "lengths $lengths" : [join $detail ", "]}]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
