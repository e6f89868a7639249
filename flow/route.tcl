source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
    load_stage 4_2_repair.odb
    set_dont_use $dont_use_cells
    set block [ord::get_db_block]

    # clock trunks
    # Every clock net above the last buffer level gets double width and spacing and routes on Metal4 and
    # Metal5. The router keeps the clock layer range for nets that reach no register, so leaves stay on the
    # signal layers.
    create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
    set trunk_rule [$block findNonDefaultRule clock_trunk]
    set sinks {}
    foreach pin [all_registers -clock_pins] { dict set sinks [[sta::sta_to_db_pin $pin] getName] 1 }
    set trunks 0
    foreach net [sta::find_all_clk_nets] {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[dict exists $sinks [$iterm getName]]} { set leaf 1 }
        }
        if {!$leaf} {
            $net setNonDefaultRule $trunk_rule
            incr trunks
        }
    }
    puts "clock trunk nets: $trunks"
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

    # Metal2 and Metal3 carry the pin access and the leaves, so they keep the most room for the router.
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1

    pin_access
    global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage 5_1_global_route_before_repair

    # repair on global-route parasitics
    # Extracted at the slow corner, run f1's routed layout read up to 1.04 ns of slew against 0.8 and
    # 83 fF against a macro output's 64 after a repair with margins of 10%, f2's still 1.08 ns after 25%,
    # and f4's 0.818 ns after 35%, so these keep 45%. Hold keeps 0.13 ns, since f2 read -0.031 ns after
    # 0.05 and f4 -0.027 ns after 0.08, with 0.167 ns of setup slack left.
    repair_design -slew_margin 45 -cap_margin 45
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.13 -max_buffer_percent 20
    # The setup repair's resizing and the hold buffers left 4 slew misses and a net of fanout 10 (run f4),
    # so the design repair runs once more with the same margins.
    repair_design -slew_margin 45 -cap_margin 45
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

    # antennas
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    check_placement -verbose
    check_antennas -report_file $reports/5_1_antennas.rpt

    # clock guides
    # The router takes pin access on any layer inside a pin's global cell. Trunk nets keep their
    # Metal1 to Metal3 guides only over their own pins, so that they climb to Metal4 right there, and
    # leaf guides on Metal4 and Metal5 move down to Metal2 and Metal3.
    set tech [ord::get_db_tech]
    set layers {}
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} { lappend layers [$tech findLayer $name] }
    lassign $layers metal1 metal2 metal3 metal4 metal5
    set pin_margin [ord::microns_to_dbu 0.5]
    foreach net [sta::find_all_clk_nets] {
        set guides [$net getGuides]
        if {$guides eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "clock net [$net getName] has no global route"
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            # Each lower guide becomes a Metal4 and a Metal5 guide over the same global cells, which keeps
            # the guides joined.
            set boxes {}
            foreach guide $guides {
                if {[[$guide getLayer] getRoutingLevel] >= 4} continue
                set box [$guide getBox]
                dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
                odb::dbGuide_destroy $guide
            }
            foreach corners [dict keys $boxes] {
                odb::dbGuide_create $net $metal4 $metal5 [odb::new_Rect {*}$corners] 0
                odb::dbGuide_create $net $metal5 $metal4 [odb::new_Rect {*}$corners] 0
            }
            set pin_boxes {}
            foreach iterm [$net getITerms] { lappend pin_boxes [$iterm getBBox] }
            foreach bterm [$net getBTerms] { lappend pin_boxes [$bterm getBBox] }
            foreach pin_box $pin_boxes {
                set column [odb::new_Rect [expr {[$pin_box xMin] - $pin_margin}] [expr {[$pin_box yMin] - $pin_margin}] \
                    [expr {[$pin_box xMax] + $pin_margin}] [expr {[$pin_box yMax] + $pin_margin}]]
                odb::dbGuide_create $net $metal1 $metal2 $column 0
                odb::dbGuide_create $net $metal2 $metal3 $column 0
                odb::dbGuide_create $net $metal3 $metal4 $column 0
                odb::dbGuide_create $net $metal4 $metal3 $column 0
            }
        } else {
            foreach guide $guides {
                set level [[$guide getLayer] getRoutingLevel]
                if {$level < 4} continue
                set lower [expr {$level == 4 ? $metal2 : $metal3}]
                set via [expr {$level == 4 ? $metal3 : $metal2}]
                odb::dbGuide_create $net $lower $via [$guide getBox] 0
                odb::dbGuide_destroy $guide
            }
        }
    }

    estimate_parasitics -global_routing
    report_design_area
    report_stage 5_1_global_route
    save_stage 5_1_global_route.odb

} elseif {$step eq "detail"} {
    load_stage 5_1_global_route.odb
    if {![grt::have_routes]} { error "5_1_global_route.odb holds no global routes" }
    set block [ord::get_db_block]

    # One pass over every net. Routing the trunks alone first kept every trunk wire on Metal4 and
    # Metal5, but the pass over the other nets around them then ran for hours at this size. The trunk
    # guides leave the lower layers only over the pins, which keeps most trunk wire up there.
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    detailed_route \
        -output_drc $reports/5_2_route_drc.rpt \
        -output_maze $results/5_2_maze.log \
        -droute_end_iter 64 \
        -drc_report_iter_step 5 \
        -verbose 1

    # Each antenna repair costs another pass of the router. Three plain passes left one net at a ratio of
    # 215 (run f1), so the repair keeps a margin and may take five.
    for {set pass 0} {$pass < 5 && [check_antennas]} {incr pass} {
        repair_antennas sg13g2_antennanp -ratio_margin 20
        detailed_route \
            -output_drc $reports/5_2_route_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
    }
    check_antennas -report_file $reports/5_2_antennas.rpt
    if {![design_is_routed]} { error "design has unrouted nets" }

    report_design_area
    save_stage 5_2_detail_route.odb

} else {
    error "ROUTE_STEP must be global or detail, not $step"
}
