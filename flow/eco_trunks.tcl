# trunk routing of the ECO stage
# The trunks that the change altered or that break the trunk rule on the frozen layout (548 of 953
# there) lose their wires and are routed in held sessions (flow/eco_held.tcl), where every other net
# keeps its wires as fixed metal, first and alone, with Metal4 as the lowest routing layer, which makes
# the router climb from each pin by a via stack. A signal net that a trunk's stack or wire meets in a
# session's violations loses its wires and is routed in the signal pass, after the trunks. A trunk that
# meets only other trunks is routed again in the next session with them, until a session leaves none.
# The signal nets and leaves that the change altered, and the leaves with wires on Metal4 or Metal5, lose
# their wires too and go to the signal pass.
# The held sessions hold signal nets below Metal4 only (flow/eco_held.tcl), so that the trunks run as
# straight as they did when the router could move every net. The signal nets whose metal on Metal4 or
# Metal5 then lies within double spacing of a new trunk's metal lose their wires and go to the signal
# pass too.
set threads [thread_count]
source flow/common.tcl
set_thread_count $threads
source scripts/geometry.tcl
source flow/eco_wires.tcl

load_stage 5_3_eco_placed.odb
set block [ord::get_db_block]
source $results/5_3_eco_altered.tcl
set altered {}
foreach name $altered_names { dict set altered $name 1 }

# trunk wire below Metal4 or below double width, as the clock-trunk report finds it: a via's landing pad
# (no larger than the layer's minimum area, over a via point) is no wire
proc low_trunk {net} {
    set tech [ord::get_db_tech]
    set shapes [net_shapes $net]
    set points {}
    foreach shape $shapes {
        if {[lindex $shape 0] ne "via"} continue
        lassign $shape - - x y metal
        foreach entry $metal { dict set points [lindex $entry 0] "$x $y" 1 }
    }
    foreach shape $shapes {
        lassign $shape type layer box width
        if {$type eq "via"} continue
        lassign $box xl yl xh yh
        set length [expr {$type eq "pad" ? 0 : max($xh - $xl, $yh - $yl) - $width}]
        set tech_layer [$tech findLayer $layer]
        if {$length == 0 && [dict exists $points $layer]} {
            set area [expr {double($xh - $xl) * ($yh - $yl) / [$tech getDbUnitsPerMicron] ** 2}]
            set pad 0
            foreach point [dict keys [dict get $points $layer]] {
                lassign $point x y
                if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} { set pad 1 }
            }
            if {$pad && $area <= [$tech_layer getArea]} continue
        }
        if {$layer ni {Metal4 Metal5} || min($xh - $xl, $yh - $yl) < 2 * [$tech_layer getWidth]} { return 1 }
    }
    return 0
}

set trunk_nets {}
set trunks {}
set cleared {}
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    # Some nets that flow/eco_clock.tcl touches keep their pins but lose their wires.
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set altered $name 1
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets $net
        if {[dict exists $altered $name] || [low_trunk $net]} { lappend trunks $name }
    } elseif {[$net getSigType] eq "CLOCK"} {
        set high 0
        foreach shape [net_shapes $net] {
            if {[lindex $shape 0] ne "via" && [lindex $shape 1] in {Metal4 Metal5}} { set high 1 }
        }
        if {[dict exists $altered $name] || $high} {
            lappend leaf_nets $net
            dict set cleared $name 1
        }
    } elseif {[dict exists $altered $name]} {
        dict set cleared $name 1
    }
}
foreach name [concat $trunks [dict keys $cleared]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "trunks routed: [llength $trunks] of [llength $trunk_nets]; signal nets and leaves cleared: [dict size $cleared]"
write_def $results/5_3_eco_held.def

# the nets of each violation in a router report
proc report_violations {report_file} {
    set channel [open $report_file]
    set found {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            lappend found [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
        }
    }
    close $channel
    return $found
}

# held sessions
# Each runs in a process of its own and writes the wires of the trunks that it routed, which the later
# sessions and this one read back in order.
set wire_files {}
set trunks [lsort $trunks]
for {set session 0} {$session < 6 && [llength $trunks] > 0} {incr session} {
    set list_file $results/5_3_eco_trunks_${session}_nets.txt
    set clear_file $results/5_3_eco_trunks_${session}_cleared.txt
    set out $results/5_3_eco_trunks_$session
    set channel [open $list_file w]
    puts $channel [join $trunks "\n"]
    close $channel
    set channel [open $clear_file w]
    puts $channel [join [lsort [dict keys $cleared]] "\n"]
    close $channel
    file delete ${out}_wires.tcl ${out}_drc.rpt
    set ::env(ECO_HELD_DEF) $results/5_3_eco_held.def
    set ::env(ECO_HELD_ROUTE) $list_file
    set ::env(ECO_HELD_CLEAR) $clear_file
    set ::env(ECO_HELD_REPLAY) $wire_files
    set ::env(ECO_HELD_OUT) $out
    exec openroad -exit -no_init -threads $threads flow/eco_held.tcl >& $build/logs/5_3_eco_trunks_$session.log
    if {![file exists ${out}_wires.tcl] || ![file exists ${out}_drc.rpt]} { error "held session $session wrote no wires" }
    lappend wire_files ${out}_wires.tcl

    set carried {}
    set released 0
    set violations [report_violations ${out}_drc.rpt]
    foreach nets $violations {
        # a supply net or another trunk cannot give way
        set others {}
        set fixed 0
        foreach name $nets {
            set net [$block findNet $name]
            if {[$net isSpecial]} {
                set fixed 1
            } elseif {[$net getNonDefaultRule] eq "NULL"} {
                lappend others $name
            }
        }
        if {[llength $others] > 0 && !$fixed} {
            foreach name $others {
                if {![dict exists $cleared $name]} { incr released }
                dict set cleared $name 1
            }
        } else {
            foreach name $nets {
                if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} { lappend carried $name }
            }
        }
    }
    set trunks [lsort -unique $carried]
    puts "held session $session: [llength $violations] violations, $released signal nets cleared for the signal pass,\
        [llength $trunks] trunks routed again"
}
if {[llength $trunks] > 0} { puts "trunks left with violations among trunks: [join $trunks { }]" }

# the routed trunks into this database
set rerouted {}
foreach file $wire_files {
    dict for {name ops} [read_wires $file] {
        build_wire [$block findNet $name] $ops
        dict set rerouted $name 1
    }
}

# signal nets that the new trunks meet on Metal4 and Metal5, where the held sessions left their metal out
proc upper_boxes {shape} {
    set found {}
    if {[lindex $shape 0] eq "via"} {
        foreach entry [lindex $shape 4] {
            if {[lindex $entry 0] in {Metal4 Metal5}} { lappend found $entry }
        }
    } elseif {[lindex $shape 1] in {Metal4 Metal5}} {
        lappend found [list [lindex $shape 1] [lindex $shape 2]]
    }
    return $found
}
# the trunks' metal, grown by double spacing, in cells of 5 um
set cell [ord::microns_to_dbu 5.0]
set grid {}
set tech [ord::get_db_tech]
foreach layer {Metal4 Metal5} { dict set margins $layer [expr {2 * [[$tech findLayer $layer] getSpacing]}] }
foreach name [dict keys $rerouted] {
    foreach shape [net_shapes [$block findNet $name]] {
        foreach entry [upper_boxes $shape] {
            lassign $entry layer box
            set margin [dict get $margins $layer]
            lassign $box xl yl xh yh
            set grown [list [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]]
            for {set ix [expr {$xl - $margin}]} {1} {incr ix $cell} {
                set cx [expr {$ix / $cell}]
                for {set iy [expr {$yl - $margin}]} {1} {incr iy $cell} {
                    dict lappend grid "$layer $cx [expr {$iy / $cell}]" $grown
                    if {$iy / $cell >= ($yh + $margin) / $cell} break
                }
                if {$cx >= ($xh + $margin) / $cell} break
            }
        }
    }
}
proc meets_trunk {net} {
    global grid cell
    foreach shape [net_shapes $net] {
        foreach entry [upper_boxes $shape] {
            lassign $entry layer box
            lassign $box xl yl xh yh
            for {set cx [expr {$xl / $cell}]} {$cx <= $xh / $cell} {incr cx} {
                for {set cy [expr {$yl / $cell}]} {$cy <= $yh / $cell} {incr cy} {
                    if {![dict exists $grid "$layer $cx $cy"]} continue
                    foreach grown [dict get $grid "$layer $cx $cy"] {
                        if {[overlaps $box $grown]} { return 1 }
                    }
                }
            }
        }
    }
    return 0
}
set met {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] in {POWER GROUND}
        || [llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL" || [dict exists $cleared [$net getName]]} continue
    if {[meets_trunk $net]} {
        lappend met [$net getName]
        dict set cleared [$net getName] 1
    }
}
puts "signal nets with metal on Metal4 or Metal5 within double spacing of a new trunk, for the signal pass: [llength $met]"

foreach name [dict keys $cleared] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "trunks routed in the held sessions: [dict size $rerouted]; signal nets and leaves for the signal pass:\
    [dict size $cleared]"

set channel [open $results/5_3_eco_nets.tcl w]
puts $channel "set trunk_names [list [lmap net $trunk_nets {$net getName}]]"
puts $channel "set leaf_names [list [lmap net $leaf_nets {$net getName}]]"
close $channel
save_stage 5_3_eco_trunks.odb
