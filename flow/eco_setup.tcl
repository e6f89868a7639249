# setup pass of the ECO stage, on the routed layout: macro clock leads and setup
# Sign-off of run f6z5 read -0.052 ns of setup at the slow corner on the combiner path through fourteen
# wire buffers, where the diode pass had read +0.069 ns after sizing: the sized buffer's nets, routed
# again in that pass among the signal nets that the trunks had displaced, added 0.086 ns to one stage.
# Its u_combine.u_acc2 led its flops by 0.308 ns against the plan's 0.3, and with u_acc0 it was the
# earliest sink of clk at 2.580 ns (skew 0.598 ns at slow), since their feeds had no slower master for
# the diode pass's trim. So the routed layout is extracted as in the antenna pass (ECO_SETUP_PASS=extract),
# in a session of its own, since a routing call after an extraction in the same session stopped on
# reordered wires (DRT-1010), and on that extraction (ECO_SETUP_PASS=size):
# - while the clk skew at slow is over 0.58 ns and its earliest sink is a macro clock pin, or while a
#   macro leads its flops by more than 0.3 ns, a sg13g2_buf_1 goes between the macro's feed and its
#   clock pins, as long as the macro still leads by 0.11 ns and its slacks stay at least the lesser of
#   their value before and 0.02 ns, as in the trim; a macro fed so already, or a buffer that misses,
#   ends the step
# - the cells on paths within 0.1 ns of failing at the slow corner are sized, as in the diode pass, with
#   a wider margin for the routing that follows; no cell is added, and no clock cell may change
# The nets of the new buffers and the sized cells, and the signal nets with metal on Metal2 to Metal4
# within 0.6 um of their pins, lose their wires and are routed in one call, every other net without
# guides. The pass comes before the port pass: run after it, on f6z6's first run, its call dropped the
# Metal4 run from the pclk pin, and the final extraction of pclk had no connections (STA-1670).
set threads [thread_count]
source flow/common.tcl
source flow/backend.tcl
set_thread_count $threads
set ::clock_tree_built 1
source flow/eco_guides.tcl
source scripts/geometry.tcl
source flow/eco_wires.tcl
set pass $::env(ECO_SETUP_PASS)
if {$pass ni {extract size}} { error "ECO_SETUP_PASS must be extract or size, not $pass" }

load_stage 5_3_eco_corner.odb
set block [ord::get_db_block]

if {$pass eq "extract"} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 typ
    extract_parasitics -ext_model_file $rules
    write_spef $results/5_3_eco_corner_typ.spef
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $results/5_3_eco_corner_slow.spef
    exit
}

estimate_parasitics -placement
read_spef -corner slow $results/5_3_eco_corner_slow.spef
read_spef -corner fast $results/5_3_eco_corner_typ.spef
est::set_parasitics_src placement
report_stage 5_3_eco_setup_before

# macro clock feeds, with the trim's procedures
source flow/clock_tree.tcl
set trim_corner slow
set trim_lead 0.11
proc trim_has_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}
proc trim_capturing {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[trim_has_clock_pin $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && [is_buffer $inst] && [output_of $inst] ne "NULL"} {
            lappend found {*}[trim_capturing [output_of $inst] [expr {$depth - 1}]]
        }
    }
    return $found
}
proc trim_launching {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[trim_has_clock_pin $inst]} { return [list $inst] }
        if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
        set found {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend found {*}[trim_launching [$input getNet] [expr {$depth - 1}]]
            }
        }
        return $found
    }
    return {}
}
proc trim_flop_clocks {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            lappend flops {*}[trim_capturing $net 4]
        } elseif {[$iterm isInputSignal]} {
            lappend flops {*}[trim_launching $net 3]
        }
    }
    return [lmap flop [lsort -unique $flops] {$flop findITerm CLK}]
}
# worst setup at slow and hold at fast of the paths into and out of a macro
proc trim_slacks {macro clock_pin} {
    set data_pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $clock_pin && [$iterm getNet] ne "NULL" \
            && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend data_pins [sta_pin $iterm] }
    }
    set found {}
    foreach {side corner} {max slow min fast} {
        set worst ""
        foreach {option pins} [list -from [list [sta_pin $clock_pin]] -to $data_pins] {
            foreach path_end [find_timing_paths $option $pins -path_delay $side -corner $corner -group_path_count 1] {
                set slack [$path_end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        lappend found [expr {$worst eq "" ? 1.0 : $worst * 1e9}]
    }
    return $found
}
# earliest and latest sink of clk at the trim corner
proc trim_skew {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock clk] {
        set arrival [clock_arrival $pin $::trim_corner]
        if {$arrival eq ""} { error "clk does not reach [get_full_name $pin]" }
        lappend arrivals [list [sta::sta_to_db_pin $pin] $arrival]
    }
    set arrivals [lsort -real -index 1 $arrivals]
    return [list {*}[lindex $arrivals 0] [lindex $arrivals end 1]]
}
proc macro_lead {macro pin} {
    set flops [trim_flop_clocks $macro]
    return [expr {[mean_arrival $flops $::trim_corner] - [clock_arrival [sta_pin $pin] $::trim_corner]}]
}
proc first_clock_pin {macro} {
    foreach iterm [$macro getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "[$macro getName] has no connected clock pin"
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set lead_buffers {}
set lead_feeds {}
set lead_trunks {}
while {1} {
    lassign [trim_skew] earliest_pin earliest latest
    set skew [expr {$latest - $earliest}]
    set macro ""
    if {$skew > 0.58 && [[[$earliest_pin getInst] getMaster] isBlock]} {
        set macro [$earliest_pin getInst]
        set reason [format "earliest sink at %.3f ns, skew %.3f ns" $earliest $skew]
    } else {
        foreach candidate $macros {
            set lead [macro_lead $candidate [first_clock_pin $candidate]]
            if {$lead > 0.3} {
                set macro $candidate
                set reason [format "lead %.3f ns" $lead]
                break
            }
        }
    }
    if {$macro eq ""} break
    set pin [first_clock_pin $macro]
    set feed [$pin getNet]
    set driver [driver_of $feed]
    if {[[$driver getInst] getName] in [lmap inst $lead_buffers {$inst getName}]} {
        puts "[$macro getName] ($reason) is fed by a lead buffer already, left as it is"
        break
    }
    set lead_before [macro_lead $macro $pin]
    lassign [trim_slacks $macro $pin] setup_before hold_before
    set name [$macro getName]
    set location [[$driver getInst] getLocation]
    set suffix [string map {. _} $name]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [$feed getName] -location [lmap value $location {ord::dbu_to_microns $value}] \
        -buffer_name clkbuf_lead_$suffix -net_name clknet_lead_$suffix
    set buffer [[driver_of [$pin getNet]] getInst]
    if {![string match clkbuf_lead_* [$buffer getName]]} { error "no buffer inserted ahead of [$pin getName]" }
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    set new_net [expr {$in_net eq $feed ? $out_net : $in_net}]
    set rule [[[[$driver getInst] findITerm A] getNet] getNonDefaultRule]
    if {$rule eq "NULL"} { error "the feed [[$driver getInst] getName] is not driven by a trunk" }
    $new_net setSigType CLOCK
    set lead [macro_lead $macro $pin]
    lassign [trim_slacks $macro $pin] setup hold
    lassign [trim_skew] - new_earliest new_latest
    set line [format "%s (%s): sg13g2_buf_1 after %s, lead %.3f to %.3f ns, skew %.3f to %.3f ns, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
        $name $reason [[$driver getInst] getName] $lead_before $lead $skew [expr {$new_latest - $new_earliest}] \
        $setup_before $setup $hold_before $hold]
    if {$lead < $trim_lead || $lead > 0.3 || $setup < min($setup_before, 0.02) || $hold < min($hold_before, 0.02)} {
        foreach iterm [$new_net getITerms] {
            if {[$iterm getInst] ne $buffer} { $iterm connect $feed }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        puts "$line: taken back"
        break
    }
    puts $line
    $new_net setNonDefaultRule $rule
    lappend lead_buffers $buffer
    lappend lead_feeds $feed
    lappend lead_trunks $new_net
}
puts "lead buffers: [llength $lead_buffers] ([join [lmap inst $lead_buffers {$inst getName}] { }])"

# sizing
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal
report_stage 5_3_eco_setup_sized
if {[dict size $masters] != [llength [$block getInsts]]} { error "repair_timing added or removed cells" }
set sized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { error "repair_timing added $name" }
    if {$inst in $lead_buffers} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend sized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "cells sized: [llength $sized] ([join [lmap inst $sized {format {%s %s to %s} [$inst getName] \
    [dict get $masters [$inst getName]] [[$inst getMaster] getName]}] {, }])"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# lead trunks in a held session, as in the trunk step
# The net from a feed to its lead buffer drives no sink, so it is a trunk, with the rule of the trunk
# that drives the feed. It is routed alone in a held session (flow/eco_held.tcl), which keeps it off
# Metal2 and Metal3, and the signal nets in that session's violations, or with metal on Metal4 or Metal5
# within double spacing of its metal, are routed again below. Routed with the other nets, such trunks
# ran on Metal2 and Metal3 (5 findings in the clock-trunk report of f6z6's first run).
set met {}
if {[llength $lead_trunks] > 0} {
    set out $results/5_3_eco_setup_held
    foreach net $lead_feeds {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    write_def $out.def
    set channel [open ${out}_nets.txt w]
    puts $channel [join [lmap net $lead_trunks {$net getName}] "\n"]
    close $channel
    close [open ${out}_cleared.txt w]
    file delete ${out}_wires.tcl ${out}_drc.rpt
    set ::env(ECO_HELD_DEF) $out.def
    set ::env(ECO_HELD_ROUTE) ${out}_nets.txt
    set ::env(ECO_HELD_CLEAR) ${out}_cleared.txt
    set ::env(ECO_HELD_REPLAY) {}
    set ::env(ECO_HELD_OUT) $out
    exec openroad -exit -no_init -threads $threads flow/eco_held.tcl >& $build/logs/5_3_eco_setup_held.log
    if {![file exists ${out}_wires.tcl] || ![file exists ${out}_drc.rpt]} { error "the held session wrote no wires" }
    dict for {name ops} [read_wires ${out}_wires.tcl] { build_wire [$block findNet $name] $ops }

    set channel [open ${out}_drc.rpt]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set names [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
        set signal 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL" && [$net getSigType] eq "SIGNAL"} {
                set signal 1
                if {$net ni $met} { lappend met $net }
            }
        }
        if {!$signal} { puts "violation of the held session left: $names" }
    }
    close $channel

    set grown {}
    foreach net $lead_trunks {
        foreach shape [net_shapes $net] {
            set entries [expr {[lindex $shape 0] eq "via" ? [lindex $shape 4] : [list [lrange $shape 1 2]]}]
            foreach entry $entries {
                lassign $entry layer box
                if {$layer ni {Metal4 Metal5}} continue
                set spacing [expr {2 * [[[ord::get_db_tech] findLayer $layer] getSpacing]}]
                lassign $box xl yl xh yh
                lappend grown [list $layer [list [expr {$xl - $spacing}] [expr {$yl - $spacing}] \
                    [expr {$xh + $spacing}] [expr {$yh + $spacing}]]]
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"
            || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0 || $net in $met} continue
        set hit 0
        foreach shape [net_shapes $net] {
            set entries [expr {[lindex $shape 0] eq "via" ? [lindex $shape 4] : [list [lrange $shape 1 2]]}]
            foreach entry $entries {
                lassign $entry layer box
                if {$layer ni {Metal4 Metal5}} continue
                foreach near $grown {
                    if {[lindex $near 0] eq $layer && [overlaps $box [lindex $near 1]]} { set hit 1 }
                }
            }
            if {$hit} break
        }
        if {$hit} { lappend met $net }
    }
    puts "lead trunks routed: [llength $lead_trunks]; signal nets that they meet, routed again: [llength $met]\
        ([join [lmap net $met {$net getName}] { }])"
}

# nets of the lead buffers and the sized cells, and their neighbours
set chosen [concat $lead_feeds $met]
set pins {}
foreach inst $lead_buffers { lappend pins {*}[$inst getITerms] }
foreach inst $sized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"} {
            error "sized cell [$inst getName] is on clock net [$net getName]"
        }
        lappend pins $iterm
        if {$net ni $chosen} { lappend chosen $net }
    }
}
set margin [ord::microns_to_dbu 0.6]
set boxes {}
foreach iterm $pins {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set beside 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $chosen || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"
        || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} continue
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
        lappend chosen $net
        incr beside
    }
}
puts "nets routed again: [llength $chosen], $beside of them beside the sized cells' pins\
    ([join [lmap net $chosen {$net getName}] { }])"
foreach net $chosen {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# guides of the feeds
# The router leaves a net without guides unrouted (the buffers' input nets, on a first run of f6z6), and
# a feed's guides need not reach its lead buffer, so each feed gets guides on Metal1 and Metal2 over the
# global-routing cells under its pins, as its own guides lie.
set grid [$block getGCellGrid]
set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal2 [[ord::get_db_tech] findLayer Metal2]
foreach net $lead_feeds {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set box [$net getTermBBox]
    set xl [expr {[$box xMin] / $step * $step}]
    set yl [expr {[$box yMin] / $step * $step}]
    set xh [expr {([$box xMax] / $step + 1) * $step}]
    set yh [expr {([$box yMax] / $step + 1) * $step}]
    foreach layer [list $metal1 $metal2] {
        set guide [odb::dbGuide_create $net $layer $metal2 [odb::new_Rect $xl $yl $xh $yh] 0]
        $guide setIsConnectedToTerm 1
    }
}

set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $chosen} { lappend others $net }
}
set held [hold_guides $others]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/5_3_eco_setup_drc.rpt -droute_end_iter 6 -verbose 1
restore_guides $held
puts "nets with antenna violations after the setup pass: [check_antennas -report_file $reports/5_3_eco_setup_antennas.rpt]"
if {![design_is_routed -verbose]} { error "design has unrouted nets" }
report_design_area
save_stage 5_3_eco_setup.odb
