# macro clock pins against the clk skew, on the extraction of the routed layout
# Sourced by the diode pass of flow/eco_route.tcl once the antenna pass's extraction is read. The macro
# step of flow/eco_clock.tcl chose the macros' feeds on estimates, which read the clk skew at 0.563 ns
# where the extraction of the finished layout read 0.608 ns (a run of the stage on f6, limit 0.6 ns),
# earliest at u_fft.u_bank0's clock pin 0.178 ns ahead of its flops. Here, while the skew at the slow
# corner is over 0.58 ns and its earliest sink is a macro clock pin, the buffer that drives the pin gets
# the next slower master of the list below, as long as the macro still leads its flops by 0.11 ns and
# its worst setup and hold slacks stay at least the lesser of their value before and 0.02 ns. A change
# that misses is taken back, and the step ends.
# The buffer's input net, a trunk, and its output net, a leaf, lose their wires and are routed again in
# this pass with the other nets, the trunk with its guides given back. Routed alone with Metal4 as the
# lowest layer in the port pass instead, one such trunk reached an antenna ratio of 417 on Metal4, and
# the diode's branch could not be routed there (a trial of the stage on f6). The signal nets with metal
# on Metal2 to Metal4 within 0.6 um of the new pins lose their wires too, as round the trunk pins in the
# trunk pass.

source flow/clock_tree.tcl
set trim_corner slow
set trim_skew_limit 0.58
set trim_lead 0.11
set trim_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# the flops that capture a macro's outputs and launch its inputs, as the macro step finds them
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

set trimmed {}
while {1} {
    lassign [trim_skew] earliest_pin earliest latest
    set skew [expr {$latest - $earliest}]
    puts [format "clk skew at %s: %.3f ns, earliest %.3f ns at %s, latest %.3f ns" $trim_corner $skew \
        $earliest [$earliest_pin getName] $latest]
    if {$skew <= $trim_skew_limit} break
    set macro [$earliest_pin getInst]
    if {![[$macro getMaster] isBlock]} {
        puts "the earliest sink is no macro clock pin, left as it is"
        break
    }
    set leaf [[driver_of [$earliest_pin getNet]] getInst]
    set master [[$leaf getMaster] getName]
    set index [lsearch $trim_masters $master]
    if {$index < 0 || $index == [llength $trim_masters] - 1} {
        puts "[$macro getName]: its clock driver [$leaf getName] ($master) has no slower master in the list"
        break
    }
    set flops [trim_flop_clocks $macro]
    set lead_before [expr {[mean_arrival $flops $trim_corner] - $earliest}]
    lassign [trim_slacks $macro $earliest_pin] setup_before hold_before
    set slower [lindex $trim_masters [expr {$index + 1}]]
    replace_cell [get_cells [$leaf getName]] $slower
    set lead [expr {[mean_arrival $flops $trim_corner] - [clock_arrival [sta_pin $earliest_pin] $trim_corner]}]
    lassign [trim_slacks $macro $earliest_pin] setup hold
    lassign [trim_skew] - new_earliest new_latest
    set line [format "%s: %s from %s to %s, lead %.3f to %.3f ns, skew %.3f to %.3f ns, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
        [$macro getName] [$leaf getName] $master $slower $lead_before $lead $skew [expr {$new_latest - $new_earliest}] \
        $setup_before $setup $hold_before $hold]
    if {$lead < $trim_lead || $setup < min($setup_before, 0.02) || $hold < min($hold_before, 0.02)} {
        replace_cell [get_cells [$leaf getName]] $master
        puts "$line: taken back"
        break
    }
    puts $line
    lappend trimmed $leaf
}
set trimmed [lsort -unique $trimmed]

# the trimmed buffers' trunks get their guides back
set trim_trunks {}
foreach leaf $trimmed {
    foreach iterm [$leaf getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} { dict set trim_trunks $net 1 }
    }
}
set kept {}
set given {}
foreach entry $trunk_guides {
    if {[dict exists $trim_trunks [lindex $entry 0]]} { lappend given $entry } else { lappend kept $entry }
}
set trunk_guides $kept
restore_guides $given
puts "trunks of the trimmed buffers, routed in this pass: [join [lmap net [dict keys $trim_trunks] {$net getName}] { }]"
