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
source flow/clock_tree.tcl

# fill cells out, so that new buffers find room
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}

# connectivity and cell places before the repair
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

proc cell_places {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
    }
    return $found
}

set before [signatures]
set places [cell_places]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# extracted parasitics of the frozen layout
# The repair times on them. Placement estimates replace them only on the nets that it changes, and the
# resizer warns of wire load models (EST-0027) without a source set.
read_spef -corner slow $frozen/6_final_slow.spef
read_spef -corner fast $frozen/6_final_fast.spef
est::set_parasitics_src placement
report_stage 5_3_eco_before

global_route -start_incremental

# clock buffers
# The repair leaves clock nets alone. A clock buffer whose loads see more than 0.38 ns at the slow corner,
# against the limit of 0.4 ns, is sized up while it can be. A buffer that drives more than the kit's
# fanout of 8, or a buf_16 that is still too slow, is copied onto its own input, and its loads are
# split by place between the copies, which keeps their clock arrival close to what it was.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_limit 0.38
set clock_fanout_limit 8

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of nearly equal size, each half cut across the wider spread of the loads
proc split_by_place {iterms count} {
    if {$count <= 1} { return [list $iterms] }
    set points [lmap iterm $iterms { concat $iterm [iterm_center $iterm] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] { lindex $point 0 }]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * double($first) / $count)}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_by_place [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set resized 0
set copies 0
foreach net [sta::find_all_clk_nets] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set size [lsearch $buffer_sizes [[$inst getMaster] getName]]
    if {$size < 0} continue
    set loads {}
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        set slew [expr {max($slew, [pin_slew [sta_pin $iterm] slow])}]
    }
    set groups [expr {([llength $loads] + $clock_fanout_limit - 1) / $clock_fanout_limit}]
    if {$slew > $clock_slew_limit && $size < [llength $buffer_sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
        incr resized
    } elseif {$slew > $clock_slew_limit && [llength $loads] > 1} {
        set groups [expr {max($groups, 2)}]
    }
    if {$groups < 2} continue

    # the group nearest the buffer keeps it
    lassign [$inst getLocation] x y
    set ranked {}
    foreach group [split_by_place $loads $groups] {
        set distance 0
        foreach iterm $group {
            lassign [iterm_center $iterm] load_x load_y
            incr distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        }
        lappend ranked [list $group [expr {$distance / [llength $group]}]]
    }
    set input [[$inst findITerm A] getNet]
    foreach entry [lrange [lsort -integer -index 1 $ranked] 1 end] {
        set group [lindex $entry 0]
        incr copies
        set copy [odb::dbInst_create $block [$inst getMaster] eco_clock_buffer_$copies]
        set copy_net [odb::dbNet_create $block eco_clock_net_$copies]
        $copy_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        set sum_x $x
        set sum_y $y
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
            lassign [iterm_center $iterm] load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
        }
        $copy setLocation [expr {$sum_x / ([llength $group] + 1)}] [expr {$sum_y / ([llength $group] + 1)}]
        $copy setPlacementStatus PLACED
        puts "[$net getName]: [llength $group] of [llength $loads] loads to eco_clock_buffer_$copies (slew [format %.3f $slew] ns)"
    }
}
puts "clock buffers sized up: $resized, copied: $copies"

# data nets, setup and hold, with margins for the step to sign-off's extraction
# Hold buffers load nets that the first pass left just under the slew limit, so it runs once more.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
repair_design -slew_margin 15 -cap_margin 15
report_stage 5_3_eco_repaired

# Cells that the repair left alone are locked while the new and resized ones are legalized, so that
# few routed nets move.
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

# clock guides of changed nets, as the global route step lays them
set tech [ord::get_db_tech]
lassign [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} { $tech findLayer $name }] metal1 metal2 metal3 metal4 metal5
set pin_margin [ord::microns_to_dbu 0.5]
foreach net [sta::find_all_clk_nets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set guides [$net getGuides]
    if {$guides eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "clock net $name has no global route"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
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
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set column [odb::new_Rect [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
                [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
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

# incremental routing
# Read back from the database, a routed trunk's jogs on Metal4 and Metal5 break the trunk rule's spacing
# to their own net in the router's eyes, and its repair rips the trunk up (run f2 opened 140 clock nets
# so). For each route, every net whose pins are as they were is therefore made special, with its shapes
# copied into special wires that the router keeps. Its guides are set aside meanwhile, since the router
# stops on guides of a special net (DRT-0218). Nets whose pins changed lose their wires, and so do signal
# nets on Metal1 or Metal2 over a new, moved or resized cell, whose pins they could block for good.
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set column_width [ord::microns_to_dbu 20]
set cell_margin [ord::microns_to_dbu 1]

proc over_changed_cell {columns x_min y_min x_max y_max} {
    global column_width
    for {set column [expr {$x_min / $column_width}]} {$column <= $x_max / $column_width} {incr column} {
        if {![dict exists $columns $column]} continue
        foreach area [dict get $columns $column] {
            lassign $area area_x_min area_y_min area_x_max area_y_max
            if {$x_min < $area_x_max && $x_max > $area_x_min && $y_min < $area_y_max && $y_max > $area_y_min} { return 1 }
        }
    }
    return 0
}

proc route_changed_nets {reference places} {
    global path_iterator path path_shape reports column_width cell_margin
    set block [ord::get_db_block]

    # changed cells, grown by the margin, in columns of 20 um
    set columns {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq "[$inst getLocation] [[$inst getMaster] getName]"} continue
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $cell_margin}] [expr {[$box yMin] - $cell_margin}] \
            [expr {[$box xMax] + $cell_margin}] [expr {[$box yMax] + $cell_margin}]]
        for {set column [expr {[lindex $area 0] / $column_width}]} {$column <= [lindex $area 2] / $column_width} {incr column} {
            dict lappend columns $column $area
        }
    }

    set held {}
    set changed 0
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $reference $name] || [dict get $reference $name] ne [net_signature $net]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr changed
            continue
        }
        if {[$net getWire] eq "NULL"} continue
        set shapes {}
        set blocking 0
        $path_iterator begin [$net getWire]
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    lappend shapes [list $via [$point x] [$point y]]
                    set level [[$via getBottomLayer] getRoutingLevel]
                    set box [$via getBBox]
                    set x_min [expr {[$point x] + [$box xMin]}]
                    set y_min [expr {[$point y] + [$box yMin]}]
                    set x_max [expr {[$point x] + [$box xMax]}]
                    set y_max [expr {[$point y] + [$box yMax]}]
                } else {
                    set x_min [$shape xMin]
                    set y_min [$shape yMin]
                    set x_max [$shape xMax]
                    set y_max [$shape yMax]
                    lappend shapes [list [$shape getTechLayer] $x_min $y_min $x_max $y_max]
                    set level [[$shape getTechLayer] getRoutingLevel]
                }
                if {$level <= 2 && !$blocking} {
                    set blocking [over_changed_cell $columns $x_min $y_min $x_max $y_max]
                }
            }
        }
        if {$blocking && [$net getNonDefaultRule] eq "NULL" && [$net getSigType] ne "CLOCK"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        foreach entry $shapes { odb::dbSBox_create $special {*}$entry NONE }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
        $net setSpecial
        lappend held [list $net $guides]
    }
    puts "nets routed again: $changed new or changed, $cleared over changed cells; [llength $held] held"

    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

    foreach entry $held {
        lassign $entry net guides
        foreach special [$net getSWires] { odb::dbSWire_destroy $special }
        $net clearSpecial
        foreach fields $guides {
            lassign $fields layer via_layer x_min y_min x_max y_max congested jumper connected
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $connected
        }
    }
}

route_changed_nets $before $places
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    set routed [signatures]
    set routed_places [cell_places]
    repair_antennas sg13g2_antennanp -ratio_margin 20
    route_changed_nets $routed $routed_places
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt
if {![design_is_routed]} { error "design has unrouted nets" }

# Timing after the route is read on the extraction of the final step.
report_design_area
save_stage 5_2_detail_route.odb
