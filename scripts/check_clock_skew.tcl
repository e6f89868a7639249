source scripts/clock_corner.tcl
set limit 0.6

# every sink of clk: register and macro clock pins
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
    set arrival [clock_arrival $pin clk]
    if {$arrival eq ""} { error "clk does not reach [get_full_name $pin]" }
    lappend arrivals [list [get_full_name $pin] $arrival]
}
if {[llength $arrivals] == 0} { error "clk reaches no register" }
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
set skew [expr {$latest - $earliest}]

puts [format "clk skew at %s, %s mode: %.3f ns over %d sinks (limit %.3f)" $corner $mode $skew [llength $arrivals] $limit]
puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "  latest   %.3f ns at %s" $latest $latest_pin]
if {$skew > $limit} {
    puts "FAIL: clk skew over the limit"
    exit 1
}
puts "PASS"
