source scripts/clock_corner.tcl
set limit 0.4

# every pin of the clock tree: ports, buffers, gates, muxes and clock pins
set pins {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [sta::get_port_pin [get_ports [$bterm getName]]]
    }
}
if {[llength $pins] == 0} { error "no clock tree found" }

set worst 0.0
set worst_pin ""
set over {}
foreach pin $pins {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} { set slew [expr {max($slew, [$vertex slew $edge max] * 1e9)}] }
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
}

puts [format "clock tree slew at %s, %s mode: worst %.3f ns at %s over %d pins (limit %.3f)" \
    $corner $mode $worst $worst_pin [llength $pins] $limit]
foreach entry [lsort -real -decreasing -index 1 $over] {
    puts [format "  over the limit: %.3f ns at %s" [lindex $entry 1] [lindex $entry 0]]
}
if {[llength $over] > 0} {
    puts "FAIL: [llength $over] clock tree pins over the limit"
    exit 1
}
puts "PASS"
