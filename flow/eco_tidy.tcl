# tidy passes of the ECO stage: trunk wires below Metal4, leaf wires above Metal3, and signal metal within
# double spacing of a trunk wire
# Run f6s's clock-trunk report listed 15 trunk wires on Metal2 and Metal3, on the three trunks that the
# diode pass routed among the other nets (the trimmed buffers' inputs, and a trunk that got a diode in
# that pass's antenna rounds), 38 leaf wires on Metal4 and Metal5 (the router went off the leaves' Metal2
# and Metal3 guides, since it has no layer range for one net), and 17 trunk wires nearer than double
# spacing to a signal net, at their corners. Two passes follow the diode pass, each with one call of the
# router in a session of its own: in a trial session with several calls, each later call counted the
# trunks' read-back markers again (654, then 3,198, 5,747 and 11,062), each iteration over them slower.
# - trunk (ECO_TIDY_PASS=trunk): leaf buffers whose sinks lie across the keep-out are first moved or
#   copied to those sinks' side. Such trunks, and the trunks that feed those buffers, are then routed
#   again alone with Metal4 as the lowest routing
#   layer, each with the trunks whose Metal4 or Metal5 wires cover its input pins, after the signal nets
#   with metal on Metal2 to Metal4 within 0.6 um of their pins lose their wires, as round the trunk pins
#   in the trunk pass. A group in which a trunk then breaks the antenna rule, or comes nearer than double
#   spacing to another net, keeps the wires that it had.
# - leaf (ECO_TIDY_PASS=leaf): such leaves, the nets cleared in the trunk pass, the signal nets nearer
#   than double spacing to a trunk wire on Metal4 or Metal5, and any net left without wires, in one call,
#   every other net without guides, with Metal4 and Metal5 obstructions over those leaves' guides (grown
#   by one global-routing cell, less holes round their cells' pins) and over the trunk wires that the
#   signal nets came too near.
# A net without wires is routed by any call of the router, guides or not: the signal nets cleared in the
# trunk pass got wires there, with shorts, and each pass that routes such nets takes their wires first.
# The mend pass (flow/eco_mend.tcl) and the corner pass (flow/eco_corner.tcl) follow, for the shorts and the
# trunk corners that this leaf pass leaves under its obstructions, and then the port pass, as before.
set threads [thread_count]
source flow/common.tcl
source flow/backend.tcl
set_thread_count $threads
set ::clock_tree_built 1
source flow/eco_guides.tcl
source scripts/geometry.tcl
set pass $::env(ECO_TIDY_PASS)
switch $pass {
    trunk { load_stage 5_3_eco_diode.odb }
    leaf { load_stage 5_3_eco_tidy.odb }
    default { error "ECO_TIDY_PASS must be trunk or leaf, not $pass" }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source flow/clock_tree.tcl

# layers of a net's wire segments that have a length, which leaves out via landing pads and patches
proc segment_layers {net} {
    set layers {}
    foreach shape [net_shapes $net] {
        lassign $shape type layer box width
        if {$type ne "wire"} continue
        lassign $box xl yl xh yh
        if {max($xh - $xl, $yh - $yl) > $width} { dict set layers $layer 1 }
    }
    return [dict keys $layers]
}

# Signal nets with metal on Metal2 to Metal4 within 0.6 um of the given pins lose their wires. Trunks and
# nets on ports keep theirs. Returns the nets. (The same rule as in the antenna and diode passes.)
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
            lappend cleared $net
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $cleared
}

# routes only the given nets: every other net's guides are held meanwhile
proc route_only {nets layers iterations report} {
    set chosen {}
    foreach net $nets { dict set chosen $net 1 }
    set others {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $chosen $net]} { lappend others $net }
    }
    set held [hold_guides $others]
    set_routing_layers -signal $layers -clock $layers
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    restore_guides $held
}
proc unrouted {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend found $net }
    }
    return $found
}
proc names {nets} { return [join [lmap net $nets {$net getName}] { }] }

# Sorted by handle, the lists came in another order in each session, so they are sorted by name.
proc unique_nets {nets} {
    set named {}
    foreach net $nets { dict set named [$net getName] $net }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# signal nets nearer than double spacing to a trunk wire on Metal4 or Metal5
# The router keeps the trunks' double spacing along a run but not at a corner: run f6s's report listed 17
# trunk wires 0.355 to 0.416 um from eight signal nets, at the corners. Each such net loses its wires and
# is routed again while an obstruction covers the trunk wire grown by double spacing, so that the net's
# metal lies at least double spacing from the trunk, at a corner too. The obstructions go once it is
# routed. The router's own check counts them against the
# trunk's metal as well, which it cannot repair, since the trunk has no guides in that call.
proc box_distance {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    set dx [expr {max(0, max($bxl - $axh, $axl - $bxh))}]
    set dy [expr {max(0, max($byl - $ayh, $ayl - $byh))}]
    return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}
proc corner_neighbours {} {
    set tech [ord::get_db_tech]
    set bucket [ord::microns_to_dbu 10.0]
    set spacing {}
    foreach layer {Metal4 Metal5} { dict set spacing $layer [expr {2 * [[$tech findLayer $layer] getSpacing]}] }
    set index {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
        foreach shape [net_shapes $net] {
            lassign $shape type layer box
            if {$type ne "wire" || ![dict exists $spacing $layer]} continue
            set grow [dict get $spacing $layer]
            lassign $box xl yl xh yh
            for {set i [expr {($xl - $grow) / $bucket}]} {$i <= ($xh + $grow) / $bucket} {incr i} {
                for {set j [expr {($yl - $grow) / $bucket}]} {$j <= ($yh + $grow) / $bucket} {incr j} {
                    dict lappend index "$layer $i $j" [list $net $box]
                }
            }
        }
    }
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
        foreach shape [net_shapes $net] {
            set entries [expr {[lindex $shape 0] eq "via" ? [lindex $shape 4] : [list [lrange $shape 1 2]]}]
            foreach entry $entries {
                lassign $entry layer box
                if {![dict exists $spacing $layer]} continue
                lassign $box xl yl xh yh
                for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
                    for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
                        if {![dict exists $index "$layer $i $j"]} continue
                        foreach trunk [dict get $index "$layer $i $j"] {
                            lassign $trunk owner trunk_box
                            if {[box_distance $box $trunk_box] < [dict get $spacing $layer]} {
                                dict set found $net "$layer $trunk_box" [list $layer $trunk_box]
                            }
                        }
                    }
                }
            }
        }
    }
    return $found
}
# the given trunks with a wire on Metal4 or Metal5 nearer than double spacing to another net's metal, any
# other trunk's included, the other given trunks' too
proc clashing_trunks {nets} {
    set tech [ord::get_db_tech]
    set bucket [ord::microns_to_dbu 10.0]
    set spacing {}
    foreach layer {Metal4 Metal5} { dict set spacing $layer [expr {2 * [[$tech findLayer $layer] getSpacing]}] }
    set index {}
    foreach net $nets {
        foreach shape [net_shapes $net] {
            lassign $shape type layer box
            if {$type ne "wire" || ![dict exists $spacing $layer]} continue
            set grow [dict get $spacing $layer]
            lassign $box xl yl xh yh
            for {set i [expr {($xl - $grow) / $bucket}]} {$i <= ($xh + $grow) / $bucket} {incr i} {
                for {set j [expr {($yl - $grow) / $bucket}]} {$j <= ($yh + $grow) / $bucket} {incr j} {
                    dict lappend index "$layer $i $j" [list $net $box]
                }
            }
        }
    }
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        foreach shape [net_shapes $net] {
            set entries [expr {[lindex $shape 0] eq "via" ? [lindex $shape 4] : [list [lrange $shape 1 2]]}]
            foreach entry $entries {
                lassign $entry layer box
                if {![dict exists $spacing $layer]} continue
                lassign $box xl yl xh yh
                for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
                    for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
                        if {![dict exists $index "$layer $i $j"]} continue
                        foreach trunk [dict get $index "$layer $i $j"] {
                            lassign $trunk owner trunk_box
                            if {$owner eq $net} continue
                            if {[box_distance $box $trunk_box] < [dict get $spacing $layer]} {
                                dict set found $owner [$net getName] 1
                            }
                        }
                    }
                }
            }
        }
    }
    return $found
}
# other trunks with a wire on Metal4 or Metal5 nearer than double spacing to one of the given trunk's input
# pins: such a wire covers the pin, so that no via stack can land on it. On f6t, clknet_5_8_0_clk_regs ran
# on Metal4 0.01 um beside the input pin of clkbuf_macro_u_input.u_raw0.u_macro, and clknet_3_2_0_clk_regs,
# routed alone to that pin, came 0.08 um from it.
proc covering_trunks {net trunks} {
    set tech [ord::get_db_tech]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set found {}
    foreach other $trunks {
        if {$other eq $net || [$other getWire] eq "NULL"} continue
        foreach shape [net_shapes $other] {
            lassign $shape type layer box
            if {$type ne "wire" || $layer ni {Metal4 Metal5}} continue
            set limit [expr {2 * [[$tech findLayer $layer] getSpacing]}]
            foreach pin $pins {
                if {[box_distance $box $pin] < $limit} { dict set found $other 1 }
            }
        }
    }
    return [dict keys $found]
}
# wire layers of the given trunks and leaves: trunks with segments on Metal2 or Metal3, leaves with
# segments on Metal4 or Metal5
proc off_layers {nets} {
    set found {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} continue
        set layers [segment_layers $net]
        if {[$net getNonDefaultRule] ne "NULL"} {
            if {"Metal2" in $layers || "Metal3" in $layers} { lappend found $net }
        } elseif {"Metal4" in $layers || "Metal5" in $layers} {
            lappend found $net
        }
    }
    return $found
}
set trunks {}
set leaves {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunks $net } elseif {[$net getSigType] eq "CLOCK"} { lappend leaves $net }
}

if {$pass eq "trunk"} {
    # leaf buffers across the keep-out
    # The tree builder clustered leaves of registers south of the keep-out under buffers placed on its east
    # side. On Metal2 and Metal3 such a leaf must run round the keep-out's corner, where the router found no
    # room, so three of them crossed the keep-out on Metal4 and Metal5 (run f6u). The sinks whose straight
    # line from the leaf buffer crosses a Metal1 to Metal3 obstruction get a buffer at their mean, provided
    # that no line from that mean to one of them does: the leaf buffer itself is moved there when that holds
    # for all its sinks, and otherwise a copy of it, fed from the same trunk, takes them. Done in the ECO's
    # first pass, the move changed the routing of every pass after it, and the worst setup path with it
    # (run f6v), so it is done here, where only these nets and those round the trunks' pins are routed again.
    proc crosses {x0 y0 x1 y1} {
        foreach box $::keepouts {
            lassign $box xl yl xh yh
            for {set i 0} {$i <= 400} {incr i} {
                set x [expr {$x0 + ($x1 - $x0) * $i / 400.0}]
                set y [expr {$y0 + ($y1 - $y0) * $i / 400.0}]
                if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} { return 1 }
            }
        }
        return 0
    }
    proc buffer_input {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
        }
        return NULL
    }
    set keepouts {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$obstruction getInstance] ne "NULL" || [[$box getTechLayer] getName] ne "Metal2"} continue
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set origins {}
    foreach inst [$block getInsts] { dict set origins $inst [$inst getOrigin] }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    global_route -start_incremental
    set placed {}
    set fed_trunks {}
    set keepout_leaves {}
    set copies 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst]} continue
        set output [output_of $inst]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![drives_sinks $output]} continue
        lassign [[driver_of $output] getAvgXY] - x y
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [is_sink [$iterm getInst]]} { lappend sinks $iterm }
        }
        set beyond {}
        foreach iterm $sinks {
            if {[crosses $x $y {*}[lrange [$iterm getAvgXY] 1 2]]} { lappend beyond $iterm }
        }
        if {[llength $beyond] == 0} continue
        set mean_x [expr {round([::tcl::mathop::+ 0.0 {*}[lmap iterm $beyond {lindex [$iterm getAvgXY] 1}]] / [llength $beyond])}]
        set mean_y [expr {round([::tcl::mathop::+ 0.0 {*}[lmap iterm $beyond {lindex [$iterm getAvgXY] 2}]] / [llength $beyond])}]
        set split 0
        foreach iterm $beyond {
            if {[crosses $mean_x $mean_y {*}[lrange [$iterm getAvgXY] 1 2]]} { set split 1 }
        }
        if {$split} {
            puts "[$inst getName]: [llength $beyond] sinks across the keep-out lie on both sides of their mean, left as it is"
            continue
        }
        set master [$inst getMaster]
        set origin [list [expr {$mean_x - [$master getWidth] / 2}] [expr {$mean_y - [$master getHeight] / 2}]]
        set trunk [[buffer_input $inst] getNet]
        if {[llength $beyond] == [llength $sinks]} {
            $inst setOrigin {*}$origin
            lappend placed $inst
            lappend keepout_leaves $output
            set label "moved"
        } else {
            incr copies
            set copy [odb::dbInst_create $block $master clkbuf_keepout_$copies]
            set net [odb::dbNet_create $block clknet_keepout_$copies]
            $net setSigType CLOCK
            foreach iterm [$copy getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} { $iterm connect $trunk } else { $iterm connect $net }
            }
            foreach iterm $beyond {
                $iterm disconnect
                $iterm connect $net
            }
            $copy setOrigin {*}$origin
            $copy setPlacementStatus PLACED
            lappend placed $copy
            lappend keepout_leaves $output $net
            set label "copied to [$copy getName]"
        }
        lappend fed_trunks $trunk
        puts [format "%s: %d of %d sinks across the keep-out, %s at their mean (%.1f %.1f)" [$inst getName] \
            [llength $beyond] [llength $sinks] $label [ord::dbu_to_microns $mean_x] [ord::dbu_to_microns $mean_y]]
    }
    set fed_trunks [unique_nets $fed_trunks]
    puts "leaf buffers moved or copied across the keep-out: [llength $placed]"

    # Cells that the step left alone are locked while the moved and copied ones are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $placed || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    add_global_connection -net VDD -power -pin_pattern {^VDD$}
    add_global_connection -net VSS -ground -pin_pattern {^VSS$}
    global_connect
    global_route -end_incremental
    foreach inst $placed {
        lassign [$inst getOrigin] x y
        puts [format "%s placed at (%.1f %.1f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }

    # The global router takes the wires of the nets whose pins moved, and a net without wires is routed by
    # any call of the detailed router, here on Metal4 and Metal5. So these leaves get their loads back only
    # after this pass's router call, and the leaf pass routes them.
    set held_loads {}
    foreach net $keepout_leaves {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        foreach iterm $loads { $iterm disconnect }
        lappend held_loads $net $loads
    }

    # A trunk routed alone on Metal4 and Metal5 can break the antenna rule on Metal4: on f6s, the trimmed
    # trunk clknet_3_3_0_clk_regs ran 330 um on Metal4 into its buf_4's input (ratio 441, limit 200), and
    # the router joined both diodes that repair_antennas placed beside the pin on Metal5, above the run,
    # where they do not count. It can also come too near another trunk: clknet_3_2_0_clk_regs reached its
    # pin by a Metal4 jog 0.08 um from the trunk clknet_5_8_0_clk_regs (a trial of this pass on f6s). So
    # each trunk's old wires are kept aside while it is routed, and a trunk
    # that then breaks the antenna rule or lies nearer than double spacing to another net on Metal4 or
    # Metal5 gets them back, as the diode pass routed them.
    set low_trunks [off_layers $trunks]
    puts "trunks with wires on Metal2 or Metal3: [llength $low_trunks] ([names $low_trunks])"
    puts "trunks that feed moved or copied leaf buffers: [llength $fed_trunks] ([names $fed_trunks])"
    set low_trunks [unique_nets [concat $low_trunks $fed_trunks]]
    # Each such trunk is routed again in a group with the trunks that cover its input pins, so that the
    # router can move those too. A group keeps or gets back its members' earlier wires together, since a
    # member's earlier wires may lie where another member's new ones now run.
    set groups {}
    set grouped {}
    foreach net $low_trunks {
        set members [list $net]
        foreach other [covering_trunks $net $trunks] {
            if {$other ni $grouped && $other ni $low_trunks} { lappend members $other }
        }
        lappend grouped {*}$members
        lappend groups $members
        if {[llength $members] > 1} { puts "[$net getName] is routed again with the trunks over its pins: [names [lrange $members 1 end]]" }
    }
    set cleared {}
    set kept {}
    if {[llength $low_trunks] > 0} {
        set pins {}
        foreach net $low_trunks { lappend pins {*}[$net getITerms] }
        lappend cleared {*}[clear_beside $pins]
        set old {}
        foreach net $grouped {
            set wire [$net getWire]
            if {$wire ne "NULL"} { $wire detach }
            dict set old $net $wire
        }
        # A trunk with antenna diodes whose input pin nearest to a diode lies more than 100 um above or below
        # the trunk's driver gets a Metal5 obstruction over the diode and that pin, grown by 10 um, while it
        # is routed, so that the router joins the diode on Metal4, where it protects the Metal4 run into the
        # pin (Metal4 is the vertical layer): clknet_3_3_0_clk_regs, whose pin lies 323 um above its
        # driver, ran 330 um on Metal4 into it, joined its diodes on Metal5 and broke the rule on Metal4
        # (ratio 441, a trial of this pass on f6s). Under such an obstruction it joined its diode on Metal4
        # and passed (a trial on f6t's diode-pass database); the trunks of pins nearer their driver's
        # height passed without one (run f6t), and one such obstruction near the pins of delaynet_96_clk
        # (34 um) made a trunk beside it come too near two signal nets (the same trial).
        set diode_obstructions {}
        set grow [ord::microns_to_dbu 10.0]
        set height [ord::microns_to_dbu 100.0]
        foreach net $low_trunks {
            set diodes {}
            set inputs {}
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getBBox]; continue }
                if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { lappend diodes $iterm } else { lappend inputs $iterm }
            }
            if {$driver eq ""} continue
            foreach diode $diodes {
                set d [$diode getBBox]
                set nearest ""
                foreach input $inputs {
                    set b [$input getBBox]
                    set distance [expr {abs([$b xMin] - [$d xMin]) + abs([$b yMin] - [$d yMin])}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $b] }
                }
                if {$nearest eq ""} continue
                set b [lindex $nearest 1]
                if {abs([$b yMin] - [$driver yMin]) <= $height} continue
                lappend diode_obstructions [odb::dbObstruction_create $block [$tech findLayer Metal5] \
                    [expr {min([$b xMin], [$d xMin]) - $grow}] [expr {min([$b yMin], [$d yMin]) - $grow}] \
                    [expr {max([$b xMax], [$d xMax]) + $grow}] [expr {max([$b yMax], [$d yMax]) + $grow}]]
            }
        }
        puts "Metal5 obstructions over diodes and their nearest pins: [llength $diode_obstructions]"
        route_only $grouped Metal4-Metal5 3 $reports/5_3_eco_tidy_trunk_drc.rpt
        foreach obstruction $diode_obstructions { odb::dbObstruction_destroy $obstruction }
        set clashes [clashing_trunks [lmap net $grouped {expr {[$net getWire] eq "NULL" ? [continue] : $net}}]]
        dict for {net others} $clashes {
            puts "[$net getName] routed alone lies nearer than double spacing to [join [dict keys $others] {, }]"
        }
        # A group with a trunk whose pins moved has no earlier wires to go back to.
        foreach members $groups {
            set good 1
            foreach net $members {
                if {[$net getWire] eq "NULL" || [dict exists $clashes $net] || [check_antennas -net [$net getName]] != 0} {
                    set good 0
                }
            }
            foreach net $members {
                if {$net in $fed_trunks} {
                    if {[$net getWire] eq "NULL"} { error "[$net getName] is left without wires" }
                    set good 1
                }
            }
            foreach net $members {
                if {$good} {
                    if {[dict get $old $net] ne "NULL"} { odb::dbWire_destroy [dict get $old $net] }
                } else {
                    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                    [dict get $old $net] attach $net
                    lappend kept $net
                }
            }
        }
        puts "trunks that keep their old wires (antenna rule, spacing, or unrouted alone): [llength $kept] ([names $kept])"
        puts "after the pass: trunks with wires on Metal2 or Metal3: [names [off_layers $low_trunks]]"
    }
    foreach {net iterms} $held_loads {
        foreach iterm $iterms { $iterm connect $net }
    }
    set cleared [unique_nets $cleared]
    puts "nets cleared beside the trunks' pins, routed in the leaf and space passes: [llength $cleared] ([names $cleared])"
    set channel [open $results/5_3_eco_tidy_nets.tcl w]
    puts $channel "# generated by flow/eco_tidy.tcl (ECO_TIDY_PASS=trunk): the nets that it cleared, and the leaves"
    puts $channel "# of the leaf buffers that it moved or copied"
    puts $channel "set cleared_names [list [lmap net $cleared {$net getName}]]"
    puts $channel "set keepout_leaf_names [list [lmap net $keepout_leaves {$net getName}]]"
    close $channel
    puts "nets with antenna violations after the trunk pass: [check_antennas -report_file $reports/5_3_eco_tidy_antennas.rpt]"
    save_stage 5_3_eco_tidy.odb

} else {
    source $results/5_3_eco_tidy_nets.tcl
    set cleared [lmap name $cleared_names {$block findNet $name}]
    set high_leaves [off_layers $leaves]
    puts "leaves with wires on Metal4 or Metal5: [llength $high_leaves] ([names $high_leaves])"
    set keepout_leaves [lmap name $keepout_leaf_names {$block findNet $name}]
    puts "leaves of leaf buffers moved or copied in the trunk pass: [llength $keepout_leaves] ([names $keepout_leaves])"
    set high_leaves [unique_nets [concat $high_leaves $keepout_leaves]]
    set routed_leaves $high_leaves
    set signals {}
    foreach net $cleared {
        if {[$net getSigType] eq "CLOCK"} { lappend routed_leaves $net } else { lappend signals $net }
    }
    set routed_leaves [unique_nets $routed_leaves]
    # A net of a macro pin lost its wires in the trunk pass's call on f6s (a tie cell's net on a BIST pin of
    # u_fft.u_bank0), so every net left without wires is routed here too.
    set lost [lmap net [unrouted] {expr {$net in $cleared ? [continue] : $net}}]
    set near [corner_neighbours]
    set movable {}
    set fixed {}
    dict for {net boxes} $near {
        if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} { lappend fixed $net } else { lappend movable $net }
    }
    puts "leaves routed again: [llength $routed_leaves]; signal nets cleared in the trunk pass: [llength $signals];\
        other nets without wires: [llength $lost] ([names $lost])"
    puts "signal nets within double spacing of a trunk wire on Metal4 or Metal5: [llength $movable] ([names $movable]);\
        left alone (ports or clock nets): [llength $fixed] ([names $fixed])"

    # The leaves are routed over guides moved down from Metal4 and Metal5, as in the signal pass. The router
    # still went up to Metal4 over them, and a highest routing layer below the trunks' stops it before it
    # starts (DRT-0415, a net already has routes), so Metal4 and Metal5 obstructions cover the leaves that
    # had wires there while they are routed. Obstructions 1 um wider than those wires left 13 of 32 such
    # leaves up there (run f6t); obstructions over the leaves' whole guides kept the router from reaching
    # two clock buffers' outputs (DRT-1231, a trial of the stage on f6), and with holes 1.5 um round every
    # pin of the leaves' cells they left 8, with runs just outside the guides
    # (clknet_4_0_0_u_pair.shadow[2].shadow_clk 0.86 um off its guide column, a trial on f6t). So the
    # obstructions cover each such leaf's guides grown by one global-routing cell (7.2 um), less 1.5 um round
    # each pin of its cells. Grown by two cells, they left 11 shorts on Metal2 and Metal3 among the signal
    # nets round the moved leaf buffers' trunks (sign-off's routing check on a first build of run f6w). Each trunk wire that a signal net comes nearer to than double spacing is
    # covered by an obstruction, so that the net's metal lies at least double spacing from the trunk, at a
    # corner too; the router keeps the trunks' double spacing along a run but not at a corner. Leaves and
    # signal nets are routed in one call: routed in passes of their own, leaves first, two signal nets were
    # left shorted to leaves on Metal2 (a trial on f6s).
    #   A leaf whose guides cross the keep-out, where Metal1 to Metal3 are obstructed, reaches across it
    # only on Metal4 and Metal5: under obstructions over their grown guides, two such leaves were routed
    # round the keep-out's corner into a Metal2 spacing violation and a Metal3 short against its
    # obstruction (sign-off's routing check on a first build of run f6u). Such a leaf gets the obstructions
    # 1 um wider than its Metal4 and Metal5 wires of run f6t instead.
    set blockages {}
    foreach obstruction [$block getObstructions] {
        set b [$obstruction getBBox]
        if {[$obstruction getInstance] ne "NULL" || [[$b getTechLayer] getName] ni {Metal1 Metal2 Metal3}} continue
        lappend blockages [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    set obstructions {}
    set grow [ord::microns_to_dbu 7.2]
    set hole [ord::microns_to_dbu 1.5]
    set margin [ord::microns_to_dbu 1.0]
    set across {}
    foreach net $high_leaves {
        set boxes {}
        set crossing 0
        foreach guide [$net getGuides] {
            set g [$guide getBox]
            set box [list [$g xMin] [$g yMin] [$g xMax] [$g yMax]]
            foreach blockage $blockages {
                if {[overlaps $box $blockage]} { set crossing 1 }
            }
            lappend boxes [list [expr {[$g xMin] - $grow}] [expr {[$g yMin] - $grow}] [expr {[$g xMax] + $grow}] [expr {[$g yMax] + $grow}]]
        }
        if {$crossing} {
            lappend across $net
            foreach shape [net_shapes $net] {
                lassign $shape type layer box width
                if {$type ne "wire" || $layer ni {Metal4 Metal5}} continue
                lassign $box xl yl xh yh
                if {max($xh - $xl, $yh - $yl) <= $width} continue
                lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
                    [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]]
            }
            continue
        }
        set insts {}
        foreach iterm [$net getITerms] { dict set insts [$iterm getInst] 1 }
        foreach inst [dict keys $insts] {
            foreach iterm [$inst getITerms] {
                set b [$iterm getBBox]
                set boxes [subtract $boxes [list [expr {[$b xMin] - $hole}] [expr {[$b yMin] - $hole}] \
                    [expr {[$b xMax] + $hole}] [expr {[$b yMax] + $hole}]]]
            }
        }
        foreach box $boxes {
            lassign $box xl yl xh yh
            if {$xh <= $xl || $yh <= $yl} continue
            foreach layer {Metal4 Metal5} {
                lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh]
            }
        }
    }
    set leaf_obstructions [llength $obstructions]
    puts "leaves whose guides cross a Metal1 to Metal3 obstruction: [llength $across] ([names $across])"
    # Grown by a single spacing, such an obstruction left net10269's Via4 landing 0.145 um from it and 0.355 um
    # from the trunk (run f6u), so it is grown by double spacing.
    foreach net $movable {
        foreach entry [dict values [dict get $near $net]] {
            lassign $entry name box
            set layer [$tech findLayer $name]
            set grow [expr {2 * [$layer getSpacing]}]
            lassign $box xl yl xh yh
            lappend obstructions [odb::dbObstruction_create $block $layer [expr {$xl - $grow}] [expr {$yl - $grow}] \
                [expr {$xh + $grow}] [expr {$yh + $grow}]]
        }
    }
    puts "obstructions: $leaf_obstructions over leaf guides and wires, [expr {[llength $obstructions] - $leaf_obstructions}] over trunk wires"
    set chosen [unique_nets [concat $routed_leaves $signals $movable $lost]]
    foreach net $chosen {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach net $routed_leaves {
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            if {$level < 4} continue
            set lower [$tech findLayer [expr {$level == 4 ? "Metal2" : "Metal3"}]]
            set via [$tech findLayer [expr {$level == 4 ? "Metal3" : "Metal2"}]]
            odb::dbGuide_create $net $lower $via [$guide getBox] 0
            odb::dbGuide_destroy $guide
        }
    }
    if {[llength $chosen] > 0} {
        route_only $chosen Metal2-Metal5 6 $reports/5_3_eco_tidy_leaf_drc.rpt
    }
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    set left [off_layers $routed_leaves]
    puts "after the pass: leaves with wires on Metal4 or Metal5: [llength $left] ([names $left])"
    set still [corner_neighbours]
    puts "after the pass: [dict size $still] nets within double spacing of a trunk wire ([names [dict keys $still]])"
    puts "nets with antenna violations after the leaf pass: [check_antennas -report_file $reports/5_3_eco_leaf_antennas.rpt]"
    set left [unrouted]
    if {[llength $left] > 0 || ![design_is_routed]} { error "design has unrouted nets: [names $left]" }
    report_design_area
    save_stage 5_3_eco_leaf.odb
}
