source scripts/clock_corner.tcl
set lead_min 0.1
set lead_max 0.3

# capture and drive flops of each macro, found as the clock tree step finds them
set block [ord::get_db_block]
proc is_register {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}
proc is_buffer {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    return [expr {$cell ne "" && [$cell is_buffer]}]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}
proc capturing {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
            lappend found {*}[capturing [output_net $inst] [expr {$depth - 1}]]
        }
    }
    return $found
}
proc launching {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} { return [list $inst] }
        if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
        set found {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend found {*}[launching [$input getNet] [expr {$depth - 1}]] }
        }
        return $found
    }
    return {}
}

set over 0
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set flops {}
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[$iterm isOutputSignal]} {
            lappend flops {*}[capturing $net 4]
        } elseif {[$iterm isInputSignal]} {
            lappend flops {*}[launching $net 3]
        }
    }
    set flops [lsort -unique $flops]
    if {$clock_pins eq ""} { error "no clock pin found on macro [$inst getName]" }
    if {$flops eq ""} { error "no capture or drive flop found for macro [$inst getName]" }
    set sum 0.0
    foreach flop $flops {
        set arrival [clock_arrival [get_pins [$flop getName]/CLK] clk]
        if {$arrival eq ""} { error "clk does not reach [$flop getName]" }
        set sum [expr {$sum + $arrival}]
    }
    set flop_mean [expr {$sum / [llength $flops]}]
    set sum 0.0
    foreach pin $clock_pins {
        set arrival [clock_arrival $pin clk]
        if {$arrival eq ""} { error "clk does not reach [get_full_name $pin]" }
        set sum [expr {$sum + $arrival}]
    }
    set lead [expr {$flop_mean - $sum / [llength $clock_pins]}]
    set verdict ok
    if {$lead < $lead_min || $lead > $lead_max} {
        set verdict "outside $lead_min to $lead_max"
        incr over
    }
    incr count
    puts [format "%-28s leads its %3d flops by %6.3f ns  %s" [$inst getName] [llength $flops] $lead $verdict]
}
if {$count == 0} { error "no macro found" }
puts [format "macro clock leads at %s, %s mode: %d of %d macros outside %.1f to %.1f ns" $corner $mode $over $count $lead_min $lead_max]
if {$over > 0} {
    puts "FAIL: macro clock pins outside the lead window"
    exit 1
}
puts "PASS"
