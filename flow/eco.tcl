set threads [thread_count]
source flow/common.tcl
source flow/backend.tcl
set_thread_count $threads
set ::clock_tree_built 1
set frozen $::env(FROZEN_BUILD)/results

read_db $frozen/6_final.odb
read_constraints
set_layers_and_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# fill cells out, so that new cells find room
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}

# connectivity and cell masters before the change
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$iterm getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

proc signatures {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { dict set found [$net getName] [net_signature $net] }
    }
    return $found
}

set before [signatures]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# extracted parasitics of the frozen layout
# Sign-off times every corner on one extraction, which the flow writes as the typical one, so hold is read
# on it. The slow corner keeps the flow's 12% more capacitance. A placement estimate of every net comes
# first, since the estimator is set up by it, and the extracted values then stand over it. Only the nets
# that the change makes or alters are estimated again (update_nets).
estimate_parasitics -placement
read_spef -corner slow $frozen/6_final_slow.spef
read_spef -corner fast $frozen/6_final_typ.spef
est::set_parasitics_src placement
report_stage 5_3_eco_before

proc sta_pin_of {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc update_nets {nets} {
    foreach net [lsort -unique $nets] {
        if {$net eq "NULL"} continue
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    sta::delays_invalid
}

global_route -start_incremental

proc driver_cell {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    return [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
}

proc pin_location {name} {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# slew
# A data net with a load over 95% of sign-off's 0.8 ns at the slow corner gets a buffer beside its driver
# that takes every load, the smallest that brings the slew 10% under the limit on both nets. Sign-off of
# run f5 read about 1.0 ns at the loads of one long scan hop across the pairing unit.
set slew_limit 0.8
set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_net_names {}
foreach net [sta::find_all_clk_nets] { dict set clock_net_names [$net getName] 1 }
set slew_drivers {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock_net_names [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        set worst [expr {max($worst, [pin_slew [sta_pin_of $iterm] slow])}]
    }
    if {$driver ne "" && $worst > 0.95 * $slew_limit} {
        lappend slew_drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
}
puts "data nets with a load slew over [expr {0.95 * $slew_limit}] ns at slow: [llength $slew_drivers]"
set count 0
foreach driver $slew_drivers {
    set net [get_nets -of_objects [get_pins $driver]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set before_slew 0.0
    foreach pin $loads { set before_slew [expr {max($before_slew, [pin_slew $pin slow])}] }
    incr count
    insert_buffer -buffer_cell [lindex $buffer_sizes 0] -net [get_full_name $net] \
        -location [pin_location $driver] -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    set cell [driver_cell [get_full_name [lindex $loads 0]]]
    foreach master [concat [lrange $buffer_sizes 1 end] {{}}] {
        set worst 0.0
        foreach pin [concat [get_pins -of_objects [get_nets -of_objects [get_pins $driver]]] $loads] {
            set worst [expr {max($worst, [pin_slew $pin slow])}]
        }
        if {$worst <= 0.9 * $slew_limit || $master eq ""} break
        replace_cell $cell $master
    }
    puts [format "%s: slew %.3f to %.3f ns with %s" $driver $before_slew $worst [get_property [get_cells $cell] ref_name]]
}

source flow/eco_clock.tcl

add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
global_connect
report_stage 5_3_eco_repaired

# Cells that the change left alone are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# routing
# The router reads back the wires of the nets that it is given routed. It rewrote about 220 trunks read
# so, wrote them at single width once their rule was lifted, and dropped the Metal4 run from the pclk pin
# to its first via, which left pclk open and its extraction without connections (STA-1670). A full
# reroute of every net moved the worst setup path by 0.09 ns. So the nets that the change made or
# altered and every trunk lose their wires and are routed again, trunks with their rule.
# Routed among the other nets, a trunk joined nearby pins on Metal2 and Metal3 and reached a pin by
# jogs round its neighbours' wires (1,490 trunk wires on those layers in run f6e). The trunks are
# therefore routed first and alone, with Metal4 as the lowest routing layer, which makes the router climb
# from each pin by a via stack. The signal nets with metal on Metal2 to Metal4 within 0.6 um of a trunk
# pin lose their wires beforehand and are routed after the trunks, which are then held as fixed shapes.
# Nets on macro pins and ports keep their wires. Leaf nets that the change alters or that have wires on
# Metal4 or Metal5 lose them too, and are routed with the signal nets along guides on Metal2 and Metal3.
source scripts/geometry.tcl
set trunk_nets {}
set signal_nets {}
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set altered [expr {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]}]
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets $net
    } elseif {[$net getSigType] eq "CLOCK"} {
        set high 0
        foreach shape [net_shapes $net] {
            if {[lindex $shape 0] ne "via" && [lindex $shape 1] in {Metal4 Metal5}} { set high 1 }
        }
        if {$altered || $high} { lappend leaf_nets $net }
    } elseif {$altered} {
        lappend signal_nets $net
    }
}

# signal nets around the trunk pins
set pin_margin [ord::microns_to_dbu 0.6]
set bucket [ord::microns_to_dbu 5.0]
set pin_index {}
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set grown [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
            [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
        lassign $grown xl yl xh yh
        for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
            for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} { dict lappend pin_index "$i $j" $grown }
        }
    }
}
proc near_trunk_pin {box} {
    global pin_index bucket
    lassign $box xl yl xh yh
    for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
        for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
            if {![dict exists $pin_index "$i $j"]} continue
            foreach pin [dict get $pin_index "$i $j"] {
                if {[overlaps $box $pin]} { return 1 }
            }
        }
    }
    return 0
}
proc near_trunk {net} {
    foreach shape [net_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
            foreach entry [lindex $shape 4] {
                if {[lindex $entry 0] in {Metal2 Metal3 Metal4} && [near_trunk_pin [lindex $entry 1]]} { return 1 }
            }
        } elseif {[lindex $shape 1] in {Metal2 Metal3 Metal4} && [near_trunk_pin [lindex $shape 2]]} {
            return 1
        }
    }
    return 0
}
set chosen {}
foreach net [concat $trunk_nets $signal_nets $leaf_nets] { dict set chosen $net 1 }
set neighbours 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $chosen $net] || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
    }
    if {$macro || ![near_trunk $net]} continue
    lappend signal_nets $net
    incr neighbours
}
foreach net [concat $trunk_nets $signal_nets $leaf_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets routed again: [llength $trunk_nets] trunks, [llength $signal_nets] signal and [llength $leaf_nets] leaf nets,\
    $neighbours of them beside trunk pins"

source flow/eco_guides.tcl

set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} { lappend others $net }
}
set held [hold_guides $others]
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route \
    -output_drc $reports/5_3_eco_trunk_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
restore_guides $held

# The later passes run in sessions of their own (flow/eco_route.tcl). A second routing call in this
# session took 19 minutes for the first 30% of its first iteration, against 1.5 minutes in a fresh
# session, and counted six times the violations.
set channel [open $results/5_3_eco_nets.tcl w]
puts $channel "set trunk_names [list [lmap net $trunk_nets {$net getName}]]"
puts $channel "set leaf_names [list [lmap net $leaf_nets {$net getName}]]"
close $channel
save_stage 5_3_eco_trunks.odb
