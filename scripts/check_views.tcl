#!/usr/bin/env tclsh
# usage: tclsh scripts/check_views.tcl CORNER VIEW FLAT_PATHS VIEW_PATHS
# FLAT_PATHS and VIEW_PATHS are written by scripts/view_paths.tcl on the routed layout and through VIEW.

if {$argc != 4} { error "usage: check_views.tcl CORNER VIEW FLAT_PATHS VIEW_PATHS" }
lassign $argv corner view flat_paths view_paths

# A port's slack through the view may differ from the flat one by the linear interpolation between the
# table's load points (up to 8 ps at the 10 fF load on run f3c) and by the five decimals of the Liberty.
set tolerance 0.01
set conditions {slow {1.08 125} typ {1.20 25} fast {1.32 -40}}
if {![dict exists $conditions $corner]} { error "no conditions known for the corner $corner" }
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# transition limits of the SDC
set channel [open constraints/chirp_acq.sdc]
set sdc [read $channel]
close $channel
if {![regexp {\nset_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc -> data_limit]} {
    error "constraints/chirp_acq.sdc sets no design transition limit"
}
if {![regexp {\nset_max_transition\s+([0-9.]+)\s+-clock_path} $sdc -> clock_limit]} {
    error "constraints/chirp_acq.sdc sets no clock path transition limit"
}

# library, conditions and pin limits of the view
set channel [open $view]
set pin ""
set pins {}
set library ""
set found {}
while {[gets $channel line] >= 0} {
    regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library
    foreach name {nom_voltage nom_temperature} {
        if {[regexp "^\\s*$name\\s*:\\s*(\[-0-9.eE+\]+)" $line -> value]} { dict set found $name $value }
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { dict set pins $pin {clock 0 limit ""} }
    if {$pin eq ""} continue
    if {[regexp {^\s*clock\s*:\s*true} $line]} { dict set pins $pin clock 1 }
    if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} { dict set pins $pin limit $value }
}
close $channel

if {$library ne "chirp_acq_$corner"} { fail "library is named '$library', not chirp_acq_$corner" }
lassign [dict get $conditions $corner] voltage temperature
foreach {name value} [list nom_voltage $voltage nom_temperature $temperature] {
    if {![dict exists $found $name]} {
        fail "$name missing"
    } elseif {abs([dict get $found $name] - $value) > 1e-6} {
        fail "$name is [dict get $found $name], not $value"
    }
}

set limited 0
set clocks 0
dict for {name entry} $pins {
    if {$name in {VDD VSS}} continue
    set limit [expr {[dict get $entry clock] ? $clock_limit : $data_limit}]
    if {[dict get $entry clock]} { incr clocks }
    if {[dict get $entry limit] eq ""} {
        fail "pin $name has no max_transition"
    } elseif {abs([dict get $entry limit] - $limit) > 1e-6} {
        fail "pin $name has max_transition [dict get $entry limit], not $limit"
    } else {
        incr limited
    }
}
if {$clocks == 0} { fail "no clock pin in the view" }
puts "view $corner: $library at [dict get $found nom_voltage] V and [dict get $found nom_temperature] C,\
    $limited pins limited ($clocks clock pins at $clock_limit ns, the rest at $data_limit ns)"

# port slacks
proc read_paths {file} {
    set channel [open $file]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] ne "port"} continue
        lassign $line - name clock direction setup hold
        dict set ports $name [list $clock $direction $setup $hold]
    }
    close $channel
    if {[dict size $ports] == 0} { error "$file: no port" }
    return $ports
}
set flat [read_paths $flat_paths]
set model [read_paths $view_paths]

# The view has one clock-to-output table, late in the slow view and early in the fast one, so the other
# side of an output is only reported.
set judged_output [expr {$corner eq "fast" ? "hold" : "setup"}]
set worst {}
set untimed 0
dict for {name entry} $flat {
    lassign $entry clock direction
    if {![dict exists $model $name]} {
        fail "port $name is missing from the timing through the view"
        continue
    }
    foreach side {setup hold} index {2 3} {
        set flat_slack [lindex $entry $index]
        set model_slack [lindex [dict get $model $name] $index]
        set flat_timed [expr {[string is double -strict $flat_slack] && abs($flat_slack) < 1e6}]
        set model_timed [expr {[string is double -strict $model_slack] && abs($model_slack) < 1e6}]
        if {!$flat_timed && !$model_timed} {
            incr untimed
            continue
        }
        if {$flat_timed != $model_timed} {
            fail "port $name $side: slack $flat_slack flat but $model_slack through the view"
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        set key [list $clock $direction $side]
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 1])} {
            dict set worst $key [list $name $difference $flat_slack $model_slack]
        }
    }
}
dict for {name entry} $model {
    if {![dict exists $flat $name]} { fail "port $name is missing from the flat timing" }
}

dict for {key entry} [lsort -stride 2 -index 0 $worst] {
    lassign $key clock direction side
    lassign $entry name difference flat_slack model_slack
    set judged [expr {$direction eq "inputs" || $side eq $judged_output}]
    set text [format "%-4s %-7s %-5s largest difference %+.4f ns at %s (flat %.4f, view %.4f)" \
        $clock $direction $side $difference $name $flat_slack $model_slack]
    if {!$judged} {
        puts "$text, not judged"
    } elseif {abs($difference) > $tolerance} {
        fail "$text, over $tolerance ns"
    } else {
        puts $text
    }
}
puts "[dict size $flat] ports, $untimed port sides untimed in both"

if {$failures} {
    puts "FAIL view $corner: $failures findings"
    exit 1
}
puts "PASS view $corner"
