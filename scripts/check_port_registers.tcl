source scripts/clock_corner.tcl
set limit 0.17

# registers behind the stream ports, whose budgets count from the mean arrival, found through up to six
# levels of logic
set block [ord::get_db_block]
proc is_register {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}
proc forward {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found [$inst getName]
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[forward [$output getNet] [expr {$depth - 1}]] }
            }
        }
    }
    return $found
}
proc backward {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} { return [list [$inst getName]] }
        if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
        set found {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend found {*}[backward [$input getNet] [expr {$depth - 1}]] }
        }
        return $found
    }
    return {}
}
set registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp {^(smp|rpt)_} $name]} continue
    set found [expr {[$bterm getIoType] eq "INPUT" ? [forward $net 6] : [backward $net 6]}]
    if {$found eq ""} { error "no register found behind port $name" }
    foreach register $found { dict set registers $register 1 }
}

# mean over every clk register, macros left out
set sum 0.0
set count 0
set port_arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [clock_arrival $pin clk]
    if {$arrival eq ""} { error "clk does not reach [get_full_name $pin]" }
    set sum [expr {$sum + $arrival}]
    incr count
    if {[dict exists $registers [[$iterm getInst] getName]]} { lappend port_arrivals [list [[$iterm getInst] getName] $arrival] }
}
set mean [expr {$sum / $count}]
if {[llength $port_arrivals] == 0} { error "no clock pin found on the port registers" }

set worst {"" 0.0}
set over 0
foreach entry $port_arrivals {
    lassign $entry name arrival
    set offset [expr {abs($arrival - $mean)}]
    if {$offset > $limit} { incr over }
    if {$offset > [lindex $worst 1]} { set worst [list $name $offset $arrival] }
}
puts [format "port registers at %s, %s mode: %d of them, worst %.3f ns from the mean %.3f ns at %s (limit %.3f)" \
    $corner $mode [llength $port_arrivals] [lindex $worst 1] $mean [lindex $worst 0] $limit]
if {$over > 0} {
    puts "FAIL: $over port registers over the limit"
    exit 1
}
puts "PASS"
