# mend pass of the ECO stage: signal nets that the leaf pass left shorted to, or too near, another net
# The leaf pass routes its leaves and the signal nets cleared round the trunks' pins in one call, under
# obstructions that lie over other nets' fixed metal. Its router counts tens of thousands of markers that
# it cannot repair, and round the leaf buffers moved across the keep-out it left shorts and spacing
# violations among the signal nets there (run f6w: 8 shorts in sign-off's routing check). Its report also
# stops at 10,000 markers of a kind, so that it left out some of those shorts (it lists exactly 10,000
# shorts on f6w, nearly all against obstructions).
# Here, in a session of its own and without obstructions, the signal nets named in a violation between
# two nets lose their wires, with every signal net that has metal on Metal2 to Metal4 within 2 um of such
# a violation, so that the router has room to move the neighbours too, and are routed again. Routing only
# the named nets (12 on f6w) cleared 9 of the 11 violations and showed two Metal3 shorts of another net
# that the leaf pass's report had not listed; routed again with only the three nets of those two shorts,
# in two more calls, they stayed at the same places. With the neighbours (84 nets), one call left no
# violation between two nets (trials on f6w's leaf-pass database, seven threads). Each call's own report,
# which holds only the trunks' read-back markers besides (about 650), gives the violations of the next,
# up to three calls. Trunks, leaves and nets on ports keep their wires.
set threads [thread_count]
source flow/common.tcl
set_thread_count $threads
set ::clock_tree_built 1
source flow/eco_guides.tcl
source scripts/geometry.tcl

load_stage 5_3_eco_leaf.odb
set block [ord::get_db_block]

# violations between two or more nets in a router report, each as {net names} {box in DBU} layer
proc net_violations {report_file} {
    set channel [open $report_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set found {}
    set nets {}
    foreach line $lines {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> xl yl xh yh layer]} {
            if {[llength $nets] >= 2} {
                lappend found [list $nets [lmap value [list $xl $yl $xh $yh] {ord::microns_to_dbu $value}] $layer]
            }
            set nets {}
        }
    }
    return $found
}
proc is_signal {net} {
    return [expr {[$net getNonDefaultRule] eq "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0}]
}
# the signal nets named in the violations, and the signal nets with metal on Metal2 to Metal4 within the
# radius of one of them
proc mend_nets {violations radius} {
    set block [ord::get_db_block]
    set chosen {}
    set boxes {}
    foreach violation $violations {
        lassign $violation names box
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "a router report names $name, which the database does not hold" }
            if {[is_signal $net]} { dict set chosen $net 1 }
        }
        lassign $box xl yl xh yh
        lappend boxes [list [expr {$xl - $radius}] [expr {$yl - $radius}] [expr {$xh + $radius}] [expr {$yh + $radius}]]
    }
    set named [dict size $chosen]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || ![is_signal $net] || [dict exists $chosen $net]} continue
        set hit 0
        foreach shape [net_shapes $net] {
            set entries [expr {[lindex $shape 0] eq "via" ? [lindex $shape 4] : [list [lrange $shape 1 2]]}]
            foreach entry $entries {
                lassign $entry layer box
                if {$layer ni {Metal2 Metal3 Metal4}} continue
                foreach near $boxes {
                    if {[overlaps $box $near]} { set hit 1; break }
                }
                if {$hit} break
            }
            if {$hit} break
        }
        if {$hit} { dict set chosen $net 1 }
    }
    puts "signal nets named in violations between two nets: $named; other signal nets with metal within\
        [ord::dbu_to_microns $radius] um of one: [expr {[dict size $chosen] - $named}]"
    return [dict keys $chosen]
}

# antenna repair of the nets that the leaf pass routed
# The leaf pass routes in one call and repairs no antenna: on trial f6z4 it left sum_value[4], a signal
# net that the tidy pass had cleared, at a cumulative ratio of 216.93 on Metal4 against 200, and
# sign-off's antenna check failed on it. Such nets get diodes from repair_antennas before the first call,
# as in the diode pass, and the signal nets with metal on Metal2 to Metal4 within 0.6 um of a new diode's
# pin lose their wires, as round the diodes in the antenna pass. Both are routed in the first call. Leaves
# keep their wires, since the calls have no obstructions to keep them on Metal2 and Metal3. Repaired
# after a call instead, in the same session, the call after it left four nets near the diodes without
# wires, among them a trunk (a test on f6z4's leaf-pass database).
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
        if {[$net isSpecial] || ![is_signal $net] || [$net getWire] eq "NULL"} continue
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
set antenna_nets {}
set broken [check_antennas -report_file $reports/5_3_eco_leaf_antennas_mend.rpt]
puts "nets that break the antenna rule after the leaf pass: $broken"
if {$broken > 0} {
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_antennas sg13g2_antennanp -ratio_margin 20
    set diode_pins {}
    set diode_nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend diode_pins $iterm
            dict set diode_nets $net 1
        }
    }
    if {[llength $diode_pins] == 0} { error "repair_antennas added no diode" }
    set cleared [clear_beside $diode_pins]
    puts "nets that got a diode: [join [lmap net [dict keys $diode_nets] {$net getName}] { }];\
        signal nets beside the diodes' pins: [llength $cleared] ([join [lmap net $cleared {$net getName}] { }])"
    set antenna_nets [concat [dict keys $diode_nets] $cleared]
}

set radius [ord::microns_to_dbu 2.0]
set violations [net_violations $reports/5_3_eco_tidy_leaf_drc.rpt]
puts "leaf pass: violations between two nets in its report: [llength $violations]"
for {set round 1} {$round <= 3 && ([llength $violations] > 0 || ($round == 1 && [llength $antenna_nets] > 0))} {incr round} {
    set chosen [mend_nets $violations $radius]
    if {$round == 1} {
        foreach net $antenna_nets {
            if {$net ni $chosen} { lappend chosen $net }
        }
    }
    puts "call $round: nets routed again: [llength $chosen] ([join [lmap net $chosen {$net getName}] { }])"
    foreach net $chosen {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set picked {}
    foreach net $chosen { dict set picked $net 1 }
    set others {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $picked $net]} { lappend others $net }
    }
    set held [hold_guides $others]
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    detailed_route -output_drc $reports/5_3_eco_mend_${round}_drc.rpt -droute_end_iter 6 -verbose 1
    restore_guides $held
    set violations [net_violations $reports/5_3_eco_mend_${round}_drc.rpt]
    puts "call $round: violations between two nets left: [llength $violations]"
    foreach violation $violations { puts "  $violation" }
}
if {[llength $violations] > 0} { puts "violations between two nets left after three calls: [llength $violations]" }

puts "nets with antenna violations after the mend pass: [check_antennas -report_file $reports/5_3_eco_mend_antennas.rpt]"
if {![design_is_routed -verbose]} { error "design has unrouted nets" }
save_stage 5_3_eco_mend.odb
