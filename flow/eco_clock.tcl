# clock arrivals on the routed layout
# Sourced by flow/eco.tcl once the extracted parasitics are read. The tree builder's tree, routed and
# extracted, left a few leaves of clk outside two targets at the slow corner (run f6):
# - the clock skew over all sinks of clk, macro clock pins included, against the limit of 0.6 ns;
# - the plan's rule that the registers behind the stream ports lie within 0.17 ns of the mean arrival of
#   the clk registers.
# Each such leaf buffer is changed on its own, and each change is measured on the extracted parasitics,
# with placement estimates on the nets that it alters:
# - a leaf whose sinks come late is fed from another net of its own clock's buffer tree, the one whose
#   measured result lies nearest the mean arrival;
# - a leaf whose sinks come early is given a weaker buffer, as long as its sinks' slew stays within 0.2 ns.
# The targets are held tighter than the limits, since routing and extraction of the changed nets move
# their delays a little.

source flow/clock_tree.tcl

set eco_corner slow
set skew_target 0.55
set port_window 0.12
set sink_slew_limit 0.2
set tree_slew_limit 0.4
set wire_delay_per_um 0.0003
set distance_cost 0.0005
set max_feed_distance 600
set max_fanout 8
set trials 6

# The kit's estimate of a clock wire is about eight times the resistance of a trunk at double width, so
# the estimates that the change makes take Metal4's own values. Calibrated against the extraction of run
# f6 on twelve trunk and leaf nets, a net's estimate then lay within 0.1 ns of it, against up to 0.22 ns
# with the kit's values.
set_wire_rc -clock -layer Metal4

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

# the net at the top of a clock's buffer tree: the net driven by a clock gate, or the port's net
proc tree_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
        set input [buffer_input [$driver getInst]]
        if {$input eq "NULL"} { return $net }
        set net [$input getNet]
    }
}

proc leaf_sinks {leaf} {
    set sinks {}
    foreach iterm [[output_of $leaf] getITerms] {
        if {[$iterm isInputSignal] && [is_sink [$iterm getInst]]} { lappend sinks $iterm }
    }
    return $sinks
}

proc worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms { set worst [expr {max($worst, [pin_slew [sta_pin $iterm] $::eco_corner])}] }
    return $worst
}

# arrival of every sink of clk, and the mean over its registers
proc clk_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock clk] {
        set iterm [sta::sta_to_db_pin $pin]
        set arrival [clock_arrival $pin $::eco_corner]
        if {$arrival eq ""} { error "clk does not reach [get_full_name $pin]" }
        dict set arrivals $iterm $arrival
    }
    return $arrivals
}

proc register_mean {arrivals} {
    set sum 0.0
    set count 0
    dict for {iterm arrival} $arrivals {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

# registers behind the stream ports, found as the port-register check finds them: through up to six
# levels of logic
proc port_forward {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[port_forward [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}
proc port_backward {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} { return [list $inst] }
        if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
        set found {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend found {*}[port_backward [$input getNet] [expr {$depth - 1}]]
            }
        }
        return $found
    }
    return {}
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp {^(smp|rpt)_} [$bterm getName]]} continue
    set found [expr {[$bterm getIoType] eq "INPUT" ? [port_forward $net 6] : [port_backward $net 6]}]
    foreach inst $found { dict set port_registers $inst 1 }
}
if {[dict size $port_registers] == 0} { error "no registers found behind the stream ports" }

proc clock_report {label} {
    set arrivals [clk_arrivals]
    set values [dict values $arrivals]
    set mean [register_mean $arrivals]
    set port_offset 0.0
    dict for {iterm arrival} $arrivals {
        if {[dict exists $::port_registers [$iterm getInst]]} {
            set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
        }
    }
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "clk at %s, %s: skew %.3f ns over %d sinks, port registers within %.3f ns of the mean %.3f ns" \
        $::eco_corner $label $skew [llength $values] $port_offset $mean]
    return [list $skew $port_offset $mean]
}

proc sinks_mean {sinks} { mean_arrival $sinks $::eco_corner }

# A late leaf is fed from the net of its clock's buffer tree whose measured result lies nearest the
# target. Candidates within reach and under the fanout limit are ranked by their predicted result and
# their distance, and the best few are tried. The distance counts to the nearest pin of the net, its
# driver included.
proc refeed {leaf target} {
    global wire_delay_per_um distance_cost max_feed_distance max_fanout trials sink_slew_limit tree_slew_limit
    set input [buffer_input $leaf]
    set current [$input getNet]
    set output [output_of $leaf]
    set sinks [leaf_sinks $leaf]
    lassign [$input getAvgXY] - x y
    set before [sinks_mean $sinks]
    set own_delay [expr {$before - [clock_arrival [sta_pin $input] $::eco_corner]}]

    set candidates {}
    foreach net [buffer_tree [tree_root $current]] {
        if {$net eq $output || [drives_sinks $net]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads >= $max_fanout} continue
        set nearest ""
        set distance ""
        foreach iterm [$net getITerms] {
            if {$iterm eq $input} continue
            lassign [$iterm getAvgXY] - load_x load_y
            set gap [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance eq "" || $gap < $distance} {
                set distance $gap
                set nearest $iterm
            }
        }
        if {$nearest eq ""} continue
        set microns [ord::dbu_to_microns $distance]
        if {$microns > $max_feed_distance} continue
        set arrival [clock_arrival [sta_pin $nearest] $::eco_corner]
        if {$arrival eq ""} continue
        set predicted [expr {$arrival + $own_delay + $wire_delay_per_um * $microns}]
        lappend candidates [list $net [expr {abs($predicted - $target) + $distance_cost * $microns}] $microns]
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$trials - 1}]]

    set best [list $current [expr {abs($before - $target)}] $before]
    foreach entry $candidates {
        lassign $entry net - microns
        $input disconnect
        $input connect $net
        update_nets [list $current $net]
        set mean [sinks_mean $sinks]
        set slew_ok [expr {[worst_slew $sinks] <= $sink_slew_limit && [worst_slew [list $input]] <= $tree_slew_limit}]
        puts [format "  %s on %s (%.0f um): sinks at %.3f ns%s" [$leaf getName] [$net getName] $microns $mean \
            [expr {$slew_ok ? "" : ", slew over the limit"}]]
        if {$slew_ok && abs($mean - $target) < [lindex $best 1]} { set best [list $net [expr {abs($mean - $target)}] $mean] }
        $input disconnect
        $input connect $current
        update_nets [list $current $net]
    }
    set chosen [lindex $best 0]
    if {$chosen ne $current} {
        $input disconnect
        $input connect $chosen
        update_nets [list $current $chosen]
    }
    puts [format "%s: fed from %s, sinks %.3f to %.3f ns (target %.3f)" [$leaf getName] [$chosen getName] \
        $before [lindex $best 2] $target]
}

# An early leaf gets the strongest weaker buffer that brings its sinks to the low end of the window, as
# long as their slew stays within the limit.
proc weaken {leaf low} {
    global sink_slew_limit
    set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
    set master [[$leaf getMaster] getName]
    set start [lsearch $sizes $master]
    if {$start < 0} {
        puts "[$leaf getName]: $master is not one of the tree's buffers, left as it is"
        return
    }
    set sinks [leaf_sinks $leaf]
    set nets [list [[buffer_input $leaf] getNet] [output_of $leaf]]
    set before [sinks_mean $sinks]
    set chosen [list $master $before]
    foreach size [lrange $sizes [expr {$start + 1}] end] {
        $leaf swapMaster [[ord::get_db] findMaster $size]
        update_nets $nets
        set mean [sinks_mean $sinks]
        set slew [worst_slew $sinks]
        puts [format "  %s as %s: sinks at %.3f ns, slew %.3f ns" [$leaf getName] $size $mean $slew]
        if {$slew > $sink_slew_limit} break
        set chosen [list $size $mean]
        if {$mean >= $low} break
    }
    $leaf swapMaster [[ord::get_db] findMaster [lindex $chosen 0]]
    update_nets $nets
    puts [format "%s: %s, sinks %.3f to %.3f ns (low end %.3f)" [$leaf getName] [lindex $chosen 0] $before [lindex $chosen 1] $low]
}

# worst setup and hold slack of the paths that start or end at a set of registers
proc register_slacks {insts} {
    set clock_pins {}
    set data_pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend clock_pins [sta_pin $iterm] } else { lappend data_pins [sta_pin $iterm] }
        }
    }
    set lines {}
    foreach {side corner} {max slow min fast} {
        set worst ""
        # A search's path ends are gone once the next one starts, so each is read at once.
        foreach {option pins} [list -from $clock_pins -to $data_pins] {
            foreach path_end [find_timing_paths $option $pins -path_delay $side -corner $corner -group_path_count 1] {
                set slack [$path_end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        lappend lines [expr {$worst eq "" ? "none" : [format "%.3f" [expr {$worst * 1e9}]]}]
    }
    return $lines
}

lassign [clock_report "before the change"] skew_before port_before

set arrivals [clk_arrivals]
set values [dict values $arrivals]
set earliest [tcl::mathfunc::min {*}$values]
set mean [register_mean $arrivals]
set late_leaves {}
set early_leaves {}
dict for {iterm arrival} $arrivals {
    set is_port [dict exists $port_registers [$iterm getInst]]
    set late [expr {$arrival > $earliest + $skew_target || ($is_port && $arrival > $mean + $port_window)}]
    set early [expr {$is_port && $arrival < $mean - $port_window}]
    if {!$late && !$early} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        puts "[$iterm getName]: its clock driver is no buffer, left as it is"
        continue
    }
    if {$late} { dict set late_leaves [$driver getInst] 1 } else { dict set early_leaves [$driver getInst] 1 }
}
puts "clk leaves changed: [dict size $late_leaves] late, [dict size $early_leaves] early"
set changed_registers {}
foreach leaf [concat [dict keys $late_leaves] [dict keys $early_leaves]] {
    foreach iterm [leaf_sinks $leaf] { lappend changed_registers [$iterm getInst] }
}
set changed_registers [lsort -unique $changed_registers]
lassign [register_slacks $changed_registers] setup_before hold_before
foreach leaf [dict keys $late_leaves] { refeed $leaf $mean }
foreach leaf [dict keys $early_leaves] {
    if {![dict exists $late_leaves $leaf]} { weaken $leaf [expr {$mean - $port_window}] }
}
lassign [register_slacks $changed_registers] setup_after hold_after
puts "paths at the [llength $changed_registers] registers of the changed leaves: setup at slow $setup_before to $setup_after ns, hold at fast $hold_before to $hold_after ns"

lassign [clock_report "after the change"] skew_after port_after

# macro clock lead
# The plan leads each macro's clock pin by 0.1 to 0.3 ns over its own capture and drive flops, found as
# the macro-lead check finds them. Run f6e read 7 of 9 macros outside that window at the slow corner,
# since the tree step chose their feeds on placement estimates. A macro outside it gets the feed from its
# clock's buffer tree and the buffer or delay cell whose measured lead lies nearest 0.2 ns within 0.12
# to 0.28 ns. No choice may take the pin earlier than the latest clk sink less 0.57 ns, raise the skew
# over 0.57 ns or the port registers' distance from the mean by more than 5 ps, or lower the worst setup
# or hold slack at the macro under the lesser of its value before and 0.02 ns. The new load also slows
# the other branches of the feed, so each choice is judged on the whole clock.
set lead_low 0.12
set lead_high 0.28
set lead_target 0.2
set macro_skew_target 0.57
set macro_feed_distance 900
set macro_trials 12
set macro_masters {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

proc has_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}
proc macro_capturing {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[has_clock_pin $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && [is_buffer $inst] && [output_of $inst] ne "NULL"} {
            lappend found {*}[macro_capturing [output_of $inst] [expr {$depth - 1}]]
        }
    }
    return $found
}
proc macro_launching {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[has_clock_pin $inst]} { return [list $inst] }
        if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
        set found {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend found {*}[macro_launching [$input getNet] [expr {$depth - 1}]]
            }
        }
        return $found
    }
    return {}
}
proc macro_flop_clocks {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            lappend flops {*}[macro_capturing $net 4]
        } elseif {[$iterm isInputSignal]} {
            lappend flops {*}[macro_launching $net 3]
        }
    }
    set pins {}
    foreach flop [lsort -unique $flops] { lappend pins [$flop findITerm CLK] }
    return $pins
}
proc macro_clock_pin {macro} {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return $iterm }
    }
    error "no clock pin found on macro [$macro getName]"
}

# worst setup at slow and hold at fast of the paths into and out of a macro
proc macro_slacks {macro clock_pin} {
    set data_pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $clock_pin && [$iterm getNet] ne "NULL" \
            && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend data_pins [sta_pin $iterm] }
    }
    set lines {}
    foreach {side corner} {max slow min fast} {
        set worst ""
        foreach {option pins} [list -from [list [sta_pin $clock_pin]] -to $data_pins] {
            foreach path_end [find_timing_paths $option $pins -path_delay $side -corner $corner -group_path_count 1] {
                set slack [$path_end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        lappend lines [expr {$worst eq "" ? 1.0 : $worst * 1e9}]
    }
    return $lines
}

proc macro_lead {macro} {
    global lead_low lead_high lead_target macro_skew_target macro_masters max_fanout macro_feed_distance \
        sink_slew_limit tree_slew_limit macro_trials wire_delay_per_um
    set clock_pin [macro_clock_pin $macro]
    set flop_pins [macro_flop_clocks $macro]
    set flop_mean [mean_arrival $flop_pins $::eco_corner]
    set arrival [clock_arrival [sta_pin $clock_pin] $::eco_corner]
    set lead [expr {$flop_mean - $arrival}]
    if {$lead >= $lead_low - 0.02 && $lead <= $lead_high + 0.02} {
        puts [format "%s: lead %.3f ns, left as it is" [$macro getName] $lead]
        return
    }
    set leaf [[driver_of [$clock_pin getNet]] getInst]
    if {![is_buffer $leaf]} {
        puts "[$macro getName]: its clock driver is no buffer, left as it is"
        return
    }
    set input [buffer_input $leaf]
    set current [$input getNet]
    set master [[$leaf getMaster] getName]
    set output [output_of $leaf]
    lassign [$input getAvgXY] - x y
    set own_delay [expr {$arrival - [clock_arrival [sta_pin $input] $::eco_corner]}]
    lassign [clock_report "before [$macro getName]"] skew_before port_before
    set latest [tcl::mathfunc::max {*}[dict values [clk_arrivals]]]
    set earliest_allowed [expr {$latest - $macro_skew_target}]
    set target [expr {min($lead_target, $flop_mean - $earliest_allowed - 0.015)}]
    lassign [macro_slacks $macro $clock_pin] setup_before hold_before

    # candidates ranked by their predicted lead
    set candidates {}
    foreach net [buffer_tree [tree_root $current]] {
        if {$net eq $output || [drives_sinks $net]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads >= $max_fanout && $net ne $current} continue
        set distance ""
        set nearest ""
        foreach iterm [$net getITerms] {
            if {$iterm eq $input} continue
            lassign [$iterm getAvgXY] - load_x load_y
            set gap [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance eq "" || $gap < $distance} {
                set distance $gap
                set nearest $iterm
            }
        }
        if {$nearest eq ""} continue
        set microns [ord::dbu_to_microns $distance]
        if {$microns > $macro_feed_distance} continue
        set feed_arrival [clock_arrival [sta_pin $nearest] $::eco_corner]
        if {$feed_arrival eq ""} continue
        set predicted [expr {$flop_mean - ($feed_arrival + $own_delay + $wire_delay_per_um * $microns)}]
        lappend candidates [list $net [expr {abs($predicted - $target)}] $microns]
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$macro_trials - 1}]]

    # each feed measured with cells from the fastest to the slowest, until the lead falls under the window
    set best ""
    foreach entry $candidates {
        lassign $entry net - microns
        foreach size $macro_masters {
            if {$net ne $current} {
                $input disconnect
                $input connect $net
            }
            $leaf swapMaster [[ord::get_db] findMaster $size]
            update_nets [list $current $net $output]
            set pin_arrival [clock_arrival [sta_pin $clock_pin] $::eco_corner]
            set new_lead [expr {[mean_arrival $flop_pins $::eco_corner] - $pin_arrival}]
            set reason ""
            if {[worst_slew [list $clock_pin]] > $sink_slew_limit || [worst_slew [list $input]] > $tree_slew_limit} {
                set reason "slew over the limit"
            } elseif {$new_lead < $lead_low || $new_lead > $lead_high} {
                set reason "outside the window"
            } elseif {$pin_arrival < $earliest_allowed} {
                set reason "earlier than [format %.3f $earliest_allowed] ns"
            } else {
                lassign [macro_slacks $macro $clock_pin] setup hold
                if {$setup < min($setup_before, 0.02) || $hold < min($hold_before, 0.02)} {
                    set reason [format "setup %.3f, hold %.3f ns" $setup $hold]
                } else {
                    lassign [clock_report "with [$macro getName] on [$net getName]"] skew port
                    if {$skew > $macro_skew_target || $port > $port_before + 0.005} {
                        set reason [format "skew %.3f, port registers %.3f ns" $skew $port]
                    }
                }
            }
            puts [format "  %s on %s (%.0f um) as %s: lead %.3f ns, pin at %.3f ns%s" [$macro getName] [$net getName] \
                $microns $size $new_lead $pin_arrival [expr {$reason eq "" ? [format ", setup %.3f, hold %.3f ns" $setup $hold] : ", $reason"}]]
            if {$reason eq ""} {
                set score [expr {abs($new_lead - $target) + max(0.0, 0.05 - min($setup, $hold))}]
                if {$best eq "" || $score < [lindex $best 2]} { set best [list $net $size $score $new_lead] }
            }
            if {$net ne $current} {
                $input disconnect
                $input connect $current
            }
            $leaf swapMaster [[ord::get_db] findMaster $master]
            update_nets [list $current $net $output]
            if {$new_lead < $lead_low} break
        }
    }
    if {$best eq ""} {
        puts [format "%s: lead %.3f ns, no feed fits" [$macro getName] $lead]
        return
    }
    lassign $best net size - new_lead
    if {$net ne $current} {
        $input disconnect
        $input connect $net
    }
    $leaf swapMaster [[ord::get_db] findMaster $size]
    update_nets [list $current $net $output]
    puts [format "%s: fed from %s as %s, lead %.3f to %.3f ns" [$macro getName] [$net getName] $size $lead $new_lead]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { macro_lead $inst }
}
lassign [clock_report "after the macro feeds"] skew_after port_after
