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

# nets that the change made or altered, for the routing step (flow/eco_trunks.tcl)
set altered {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} { lappend altered $name }
}
set channel [open $results/5_3_eco_altered.tcl w]
puts $channel "# generated by flow/eco.tcl: the nets that the change made or altered"
puts $channel "set altered_names [list [lsort $altered]]"
close $channel
save_stage 5_3_eco_placed.odb
