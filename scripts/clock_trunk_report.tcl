set geometry_only 1
source scripts/clock_corner.tcl
source scripts/geometry.tcl
set report_file $::env(CHECK_REPORT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set allowed {trunk {Metal4 Metal5} leaf {Metal2 Metal3}}
set rule {}
foreach name [dict get $allowed trunk] {
    set layer [$tech findLayer $name]
    dict set rule $name width [expr {2 * [$layer getWidth]}]
    dict set rule $name spacing [expr {2 * [$layer getSpacing]}]
}

proc microns {value} { return [format %.3f [ord::dbu_to_microns [expr {round($value)}]]] }
proc box_text {box} {
    lassign $box xl yl xh yh
    return "([microns $xl] [microns $yl]) ([microns $xh] [microns $yh])"
}

# trunk or leaf
# A leaf net drives register or macro clock pins. A trunk net drives clock buffers, inverters or gates,
# counting the tree's balancing loads, whose outputs are left open. Antenna diodes are passed over.
set lines {}
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [[sta::sta_to_db_pin $pin] getName] 1 }
set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] $net }
if {[dict size $clock_nets] == 0} { error "no clock nets found" }

set kinds {}
dict for {name net} $clock_nets {
    set loads {sink 0 tree 0 open 0}
    set strange {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set outputs 0
        set tree 0
        set connected 0
        foreach other [$inst getITerms] {
            if {![$other isOutputSignal]} continue
            incr outputs
            if {[$other getNet] eq "NULL"} continue
            incr connected
            if {[dict exists $clock_nets [[$other getNet] getName]]} { set tree 1 }
        }
        if {[dict exists $sinks [$iterm getName]]} {
            dict incr loads sink
        } elseif {$outputs == 0 && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        } elseif {$tree} {
            dict incr loads tree
        } elseif {$outputs > 0 && $connected == 0} {
            dict incr loads open
        } else {
            lappend strange [$iterm getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { lappend strange "port [$bterm getName]" }
    }
    if {[llength $strange] > 0} {
        lappend lines "clock net $name: cannot be classified, [join [lrange $strange 0 2] {, }] is neither a register clock pin nor a clock tree cell"
    } elseif {[dict get $loads sink] > 0 && [dict get $loads tree] > 0} {
        lappend lines "clock net $name: cannot be classified, drives register clock pins and clock tree cells"
    } elseif {[dict get $loads sink] > 0} {
        dict set kinds $name leaf
    } elseif {[dict get $loads tree] + [dict get $loads open] > 0} {
        dict set kinds $name trunk
    } else {
        lappend lines "clock net $name: cannot be classified, no loads"
    }
}

# A patch, or a segment of no length, that holds a via point of the net and is no larger than the
# layer's minimum area is that via's landing pad. So a stack of vias from a pin up to the net's first
# wire counts as vias.
proc landing_pad {box layer points} {
    lassign $box xl yl xh yh
    set area [expr {double($xh - $xl) * ($yh - $yl) / [$::tech getDbUnitsPerMicron] ** 2}]
    if {$area > [[$::tech findLayer $layer] getArea]} { return 0 }
    foreach point [dict keys [dict get $points $layer]] {
        lassign $point x y
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} { return 1 }
    }
    return 0
}

# layer and width of every clock wire
set trunk_wires {}
set counts {trunk 0 leaf 0 pads 0}
set off {}
dict for {name kind} $kinds {
    set net [dict get $clock_nets $name]
    set shapes [net_shapes $net]
    if {$shapes eq ""} {
        lappend lines "$kind $name: not routed"
        continue
    }
    set layers [dict get $allowed $kind]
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
        if {$length == 0 && [dict exists $points $layer] && [landing_pad $box $layer $points]} {
            dict incr counts pads
            continue
        }
        dict incr counts $kind
        set text "$layer [expr {$type eq {pad} ? {patch} : {segment}}] [box_text $box]"
        if {$layer ni $layers} {
            set size [expr {$type eq "pad" ? "" : ", [microns $length] um long"}]
            lappend lines "$kind $name: $text is off [join $layers /]$size"
            dict incr off "$kind $layer [expr {$length < [ord::microns_to_dbu 5.0] ? {under 5 um} : {5 um or more}}]"
            continue
        }
        if {$kind eq "trunk"} {
            set width [expr {min($xh - $xl, $yh - $yl)}]
            if {$width < [dict get $rule $layer width]} {
                lappend lines "trunk $name: $text is [microns $width] wide, below [microns [dict get $rule $layer width]]"
                dict incr off "trunk $layer narrow"
            }
            lappend trunk_wires [list $name $layer $box]
        }
    }
}

# spacing of trunk wires to every other net's metal on their layer
proc distance {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    set dx [expr {max(0, max($bxl - $axh, $axl - $bxh))}]
    set dy [expr {max(0, max($byl - $ayh, $ayl - $byh))}]
    return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}
proc grow {box margin} {
    lassign $box xl yl xh yh
    return [list [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]]
}

set bucket [ord::microns_to_dbu 10.0]
set index {}
foreach entry $trunk_wires {
    lassign $entry name layer box
    lassign [grow $box [dict get $rule $layer spacing]] xl yl xh yh
    for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
        for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
            dict lappend index "$layer $i $j" $entry
        }
    }
}
set closest {}
proc check_spacing {owner layer box} {
    global index rule closest bucket
    if {![dict exists $rule $layer]} return
    lassign $box xl yl xh yh
    for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
        for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
            if {![dict exists $index "$layer $i $j"]} continue
            foreach entry [dict get $index "$layer $i $j"] {
                lassign $entry name - trunk_box
                if {$name eq $owner} continue
                set gap [distance $box $trunk_box]
                if {$gap < [dict get $rule $layer spacing]} {
                    set key "$name $trunk_box"
                    if {![dict exists $closest $key] || $gap < [lindex [dict get $closest $key] 0]} {
                        dict set closest $key [list $gap $owner $layer $trunk_box]
                    }
                }
            }
        }
    }
}

foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    lassign [$sbox getViaXY] x y
                    foreach entry [via_metal $via $x $y] { check_spacing $name {*}$entry }
                } else {
                    check_spacing $name [[$sbox getTechLayer] getName] \
                        [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    foreach shape [net_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
            foreach entry [lindex $shape 4] { check_spacing $name {*}$entry }
        } else {
            check_spacing $name [lindex $shape 1] [lindex $shape 2]
        }
    }
}

# macro pins and obstructions
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $rule [$layer getName]]} continue
        check_spacing [$inst getName] [$layer getName] [place_box [$inst getOrient] [$inst getOrigin] $box]
    }
}
dict for {key entry} $closest {
    lassign $entry gap owner layer trunk_box
    lappend lines "trunk [lindex $key 0]: $layer segment [box_text $trunk_box] is [microns $gap] from $owner, below [microns [dict get $rule $layer spacing]]"
    dict incr off "trunk $layer spacing"
}

set trunk_count [llength [lsearch -all [dict values $kinds] trunk]]
set leaf_count [llength [lsearch -all [dict values $kinds] leaf]]
set channel [open $report_file w]
puts $channel "# clock trunk report of $::env(CHECK_DB)"
puts $channel "# generated by scripts/clock_trunk_report.tcl (make clock-trunk); the committed copy in doc/ by make signed-views"
puts $channel "# Trunk nets, which drive clock buffers, inverters or gates, must run on Metal4 and Metal5 at double width and"
puts $channel "# spacing, and leaf nets, which drive register and macro clock pins, on Metal2 and Metal3."
puts $channel "# Vias and their landing pads are not wires: a patch or a segment of no length at a via, no larger than the"
puts $channel "# layer's minimum area, is a landing pad. A stack of vias from a pin up to the net's first wire is counted as vias."
puts $channel "# $trunk_count trunk and $leaf_count leaf nets, [llength $lines] findings"
foreach line $lines { puts $channel $line }
close $channel

puts "clock trunk report: [dict get $counts trunk] trunk and [dict get $counts leaf] leaf segments on $trunk_count trunk and\
    $leaf_count leaf nets, [dict get $counts pads] landing pads, [llength $lines] findings in $report_file"
foreach key [lsort [dict keys $off]] { puts "  $key: [dict get $off $key]" }
foreach line [lrange $lines 0 19] { puts "  $line" }
if {[llength $lines] > 0} {
    puts "FAIL: the clock trunk report is not empty"
    exit 1
}
puts "PASS"
