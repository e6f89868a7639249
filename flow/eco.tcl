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
# on it. The slow corner keeps the flow's 12% more capacitance. Placement estimates replace the extracted
# values only on the nets that the change makes or alters.
read_spef -corner slow $frozen/6_final_slow.spef
read_spef -corner fast $frozen/6_final_typ.spef
est::set_parasitics_src placement
report_stage 5_3_eco_before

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
# Sign-off of run f5 read about 1.0 ns at the loads of one long net, a scan hop across the
# pairing unit. A buffer beside the driver takes every load of such a net, the smallest that keeps the
# slew 10% under the limit on both nets.
set slew_limit 0.72
set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set slew_drivers {u_pair.slot[14].data[28]$_DFF_P_/Q}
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
        if {$worst <= $slew_limit || $master eq ""} break
        replace_cell $cell $master
    }
    puts [format "%s: slew %.3f to %.3f ns with %s" $driver $before_slew $worst [get_property [get_cells $cell] ref_name]]
}

# antenna
# Sign-off of run f5 read a Metal2 ratio of 230 against 200 at this gate, which the router's own check passed.
# A diode beside the gate protects it.
set antenna_pins {_73407_/B1}
set count 0
foreach pin_name $antenna_pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    incr count
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_antenna_$count]
    lassign [[$iterm getInst] getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    puts "$pin_name: diode eco_antenna_$count on [[$iterm getNet] getName]"
}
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

foreach net [sta::find_all_clk_nets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        error "clock net $name changed"
    }
}

# incremental routing
# Read back from the database, a routed trunk's double-width jogs on Metal4 and Metal5 break the trunk
# rule's spacing to their own net in the router's eyes, and its repair rips the trunk up (run f2 opened
# 140 clock nets so). Held as special wiring instead, the trunks routed clean, but OpenROAD 26Q2 then
# stopped with signal 11 before writing (runs/r11_eco_stage.rst). So the trunk rule is lifted for the
# route, which leaves the trunks' wider wires legal as they stand, and is put back afterwards. Changed
# nets lose their wires.
proc route_changed_nets {reference} {
    global reports
    set block [ord::get_db_block]
    set changed 0
    set trunks {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $reference $name] || [dict get $reference $name] ne [net_signature $net]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr changed
            continue
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend trunks [list $net [$net getNonDefaultRule]]
            $net setNonDefaultRule NULL
        }
    }
    puts "nets routed again: $changed new or changed; trunk rules lifted: [llength $trunks]"

    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

    foreach entry $trunks {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
}

route_changed_nets $before
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    set routed [signatures]
    repair_antennas sg13g2_antennanp -ratio_margin 20
    route_changed_nets $routed
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt
if {![design_is_routed]} { error "design has unrouted nets" }

# Timing after the route is read on the extraction of the final step.
report_design_area
save_stage 5_2_detail_route.odb
