set threads [thread_count]
source flow/common.tcl
source flow/backend.tcl
set_thread_count $threads
set ::clock_tree_built 1
set pass $::env(ECO_ROUTE_PASS)
source flow/eco_guides.tcl
source $results/5_3_eco_nets.tcl

switch $pass {
    signal { load_stage 5_3_eco_trunks.odb }
    antenna { load_stage 5_3_eco_signal.odb }
    diode { load_stage 5_3_eco_antenna.odb }
    default { error "ECO_ROUTE_PASS must be signal, antenna or diode, not $pass" }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_nets {}
foreach name $trunk_names { lappend trunk_nets [$block findNet $name] }
set trunk_guides [hold_guides $trunk_nets]
source scripts/geometry.tcl

# Signal nets with metal on Metal2 to Metal4 within 0.6 um of the given pins lose their wires, so that a
# trunk reaches the pins by via stacks, as round the trunk pins in the trunk pass. Nets on ports keep
# theirs. Returns their names.
proc clear_beside {iterms} {
    set margin [ord::microns_to_dbu 0.6]
    set boxes {}
    foreach iterm [lsort -unique $iterms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set cleared {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"
            || [llength [$net getBTerms]] > 0} continue
        set hit 0
        foreach shape [net_shapes $net] {
            set entries [expr {[lindex $shape 0] eq "via" ? [lindex $shape 4] : [list [lrange $shape 1 2]]}]
            foreach entry $entries {
                lassign $entry layer box
                if {$layer ni {Metal2 Metal3 Metal4}} continue
                foreach pin $boxes {
                    if {[overlaps $box $pin]} { set hit 1 }
                }
            }
            if {$hit} break
        }
        if {$hit} {
            lappend cleared [$net getName]
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $cleared
}

if {$pass eq "signal"} {
    # signal and leaf nets, around the routed trunks
    # Every other net keeps its guides, so that the router can move its wires for the new ones. Leaf guides
    # on Metal4 and Metal5, as the global route of an altered leaf may give, move down to Metal2 and Metal3
    # over the same cells, as in the routing step.
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            if {$level < 4} continue
            set lower [$tech findLayer [expr {$level == 4 ? "Metal2" : "Metal3"}]]
            set via [$tech findLayer [expr {$level == 4 ? "Metal3" : "Metal2"}]]
            odb::dbGuide_create $net $lower $via [$guide getBox] 0
            odb::dbGuide_destroy $guide
        }
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    detailed_route \
        -output_drc $reports/5_3_eco_signal_drc.rpt \
        -droute_end_iter 8 \
        -verbose 1
    restore_guides $trunk_guides
    save_stage 5_3_eco_signal.odb

} elseif {$pass eq "antenna"} {
    # antenna diodes, and the trunks that get one
    # Routed again with the other nets, a trunk that got a diode reached it on Metal2 and Metal3 (ten
    # trunk wires there on two trunks, in the stage's run on f6). So such trunks are routed here alone,
    # with Metal4 as the lowest routing layer as in the trunk pass, and the other nets that got a diode
    # in the next pass, in a session of its own.
    # The signal nets with metal on Metal2 to Metal4 within 0.6 um of a diode pin on such a trunk lose
    # their wires for the diode's via stack, as round the trunk pins in the trunk pass (the stack met a
    # held signal wire on Metal2 otherwise), and are routed in the next pass.
    set released {}
    if {[check_antennas]} {
        set pins {}
        foreach net $trunk_nets { dict set pins $net [lmap iterm [$net getITerms] {$iterm getName}] }
        repair_antennas sg13g2_antennanp -ratio_margin 20
        set kept {}
        set diode_pins {}
        foreach entry $trunk_guides {
            set net [lindex $entry 0]
            set new {}
            foreach iterm [$net getITerms] {
                if {[$iterm getName] ni [dict get $pins $net]} { lappend new $iterm }
            }
            if {[llength $new] > 0} {
                lappend released $entry
                lappend diode_pins {*}$new
            } else {
                lappend kept $entry
            }
        }
        set trunk_guides $kept
    }
    set diode_trunks [lsort -unique [lmap entry $released {[lindex $entry 0] getName}]]
    puts "trunks with a new diode: [llength $diode_trunks] ([join $diode_trunks { }])"
    if {[llength $released] > 0} {
        set cleared [clear_beside $diode_pins]
        puts "signal nets beside the trunks' diode pins, routed in the next pass: [llength $cleared] ([join $cleared { }])"
        set others {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} { lappend others $net }
        }
        set held [hold_guides $others]
        restore_guides $released
        set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
        detailed_route \
            -output_drc $reports/5_3_eco_diode_trunk_drc.rpt \
            -droute_end_iter 3 \
            -verbose 1
        restore_guides $held
        set trunk_guides [concat $trunk_guides [hold_guides [lmap name $diode_trunks {$block findNet $name}]]]
    }
    restore_guides $trunk_guides
    save_stage 5_3_eco_antenna.odb

    # The layout is extracted for the next pass's setup repair, as in the final step, once it is saved:
    # the extraction reorders the wires of the nets on macro pins, and the router of a later call in the
    # same session stopped on them (DRT-1010, non-orthogonal wires on Metal2). The nets that got a diode
    # lack only the diode's branch.
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 typ
    extract_parasitics -ext_model_file $rules
    write_spef $results/5_3_eco_antenna_typ.spef
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $results/5_3_eco_antenna_slow.spef

} else {
    # setup repair on the routed layout
    # Sign-off of a run of the stage on f6 read -0.009 ns of setup at the slow corner, on one path across
    # the combiner through fourteen wire buffers, once the signal nets round the trunks had been routed
    # again. On the previous pass's extraction, cells on paths within 0.03 ns of failing at the slow
    # corner are sized, and their nets lose their wires and are routed with the nets that got a diode.
    # No cell is added. Setup read here is about 0.12 ns more pessimistic than sign-off's: -0.131 ns on a
    # run's layout before sizing, where sign-off read -0.009 ns on one that differed from it only in the
    # routes to two trunks' diodes.
    estimate_parasitics -placement
    read_spef -corner slow $results/5_3_eco_antenna_slow.spef
    read_spef -corner fast $results/5_3_eco_antenna_typ.spef
    est::set_parasitics_src placement
    report_stage 5_3_eco_diode_before
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    repair_timing -setup -setup_margin 0.03 -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal
    report_stage 5_3_eco_diode_sized
    source flow/eco_trim.tcl
    set sized {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} { error "repair_timing added $name" }
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend sized $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[dict size $masters] != [llength [$block getInsts]]} { error "repair_timing removed cells" }
    puts "cells sized: [llength $sized] ([join [lmap inst $sized {format {%s %s to %s} [$inst getName] \
        [dict get $masters [$inst getName]] [[$inst getMaster] getName]}] {, }])"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    # Only a trimmed buffer may be on a trunk (flow/eco_trim.tcl).
    set touched {}
    set trunks_left {}
    foreach inst $sized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getNonDefaultRule] ne "NULL"} {
                if {$inst ni $trimmed} { error "sized cell [$inst getName] is on trunk [$net getName]" }
                lappend trunks_left [$net getName]
            } else {
                dict set touched [$net getName] 1
            }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    set trim_pins {}
    foreach inst $trimmed { lappend trim_pins {*}[$inst getITerms] }
    set cleared [clear_beside $trim_pins]
    puts "nets of sized cells routed again: [dict size $touched]; beside the trimmed cells: [llength $cleared];\
        trunks of changed cells: [join [lsort -unique $trunks_left] { }]"

    # the other nets that got a diode, and antennas left
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    detailed_route \
        -output_drc $reports/5_3_eco_drc.rpt \
        -droute_end_iter 5 \
        -verbose 1
    # A trunk that gets a diode in a later round is routed again with the other nets, the rest stay held.
    for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
        set pins {}
        foreach net $trunk_nets { dict set pins $net [llength [$net getITerms]] }
        repair_antennas sg13g2_antennanp -ratio_margin 20
        set kept {}
        set released {}
        foreach entry $trunk_guides {
            set net [lindex $entry 0]
            if {[llength [$net getITerms]] != [dict get $pins $net]} { lappend released $entry } else { lappend kept $entry }
        }
        set trunk_guides $kept
        restore_guides $released
        detailed_route \
            -output_drc $reports/5_3_eco_drc.rpt \
            -droute_end_iter 5 \
            -verbose 1
    }
    restore_guides $trunk_guides
    check_antennas -report_file $reports/5_3_eco_antennas.rpt

    # Whether every net is routed is checked after the port pass, which routes the trunks left above.
    report_design_area
    save_stage 5_3_eco_diode.odb
}
