set geometry_only 1
source scripts/clock_corner.tcl
set report_file $::env(CHECK_REPORT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Wires inside a pin's outline grown by this margin reach that pin and are not counted as routing.
set pin_margin [ord::microns_to_dbu 0.5]
set bucket [ord::microns_to_dbu 10.0]
set trunk_layers {Metal4 Metal5}
set leaf_layers {Metal2 Metal3}
set rule {}
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    dict set rule $name width [expr {2 * [$layer getWidth]}]
    dict set rule $name spacing [expr {2 * [$layer getSpacing]}]
}

proc microns {value} { return [format %.3f [ord::dbu_to_microns [expr {round($value)}]]] }
proc box_text {box} {
    lassign $box xl yl xh yh
    return "([microns $xl] [microns $yl]) ([microns $xh] [microns $yh])"
}

# trunk or leaf: a net that reaches a register or macro clock pin is a leaf
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [[sta::sta_to_db_pin $pin] getName] 1 }
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    set kind trunk
    foreach iterm [$net getITerms] {
        if {[dict exists $sinks [$iterm getName]]} { set kind leaf }
    }
    dict set clock_nets [$net getName] $kind
}
if {[dict size $clock_nets] == 0} { error "no clock nets found" }

# every metal shape of a routed wire: {layer box}, vias by their layer boxes
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc via_boxes {via x y} {
    set found {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend found [list [$layer getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
    }
    return $found
}
proc wire_shapes {net} {
    global path_iterator path path_shape
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                foreach entry [via_boxes $via [$point x] [$point y]] { lappend found [list via {*}$entry] }
            } else {
                lappend found [list wire [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    return $found
}

proc grow {box margin} {
    lassign $box xl yl xh yh
    return [list [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]]
}
proc inside {box outer} {
    lassign $box xl yl xh yh
    lassign $outer oxl oyl oxh oyh
    return [expr {$xl >= $oxl && $yl >= $oyl && $xh <= $oxh && $yh <= $oyh}]
}
proc distance {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    set dx [expr {max(0, max($bxl - $axh, $axl - $bxh))}]
    set dy [expr {max(0, max($byl - $ayh, $ayl - $byh))}]
    return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# layer and width of every clock wire
set lines {}
set trunk_wires {}
set counts {trunk 0 leaf 0}
dict for {name kind} $clock_nets {
    set net [$block findNet $name]
    set shapes [wire_shapes $net]
    if {$shapes eq ""} {
        lappend lines "$kind $name: not routed"
        continue
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pin_boxes [grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pin_margin]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pin_boxes [grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pin_margin]
    }
    foreach shape $shapes {
        lassign $shape type layer box
        if {$type ne "wire"} continue
        dict incr counts $kind
        set allowed [expr {$kind eq "trunk" ? $trunk_layers : $leaf_layers}]
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$layer ni $allowed} {
            set access 0
            if {$level < [[$tech findLayer [lindex $allowed 0]] getRoutingLevel]} {
                foreach pin_box $pin_boxes {
                    if {[inside $box $pin_box]} { set access 1 }
                }
            }
            if {!$access} { lappend lines "$kind $name: $layer segment [box_text $box] is off [join $allowed /]" }
            continue
        }
        if {$kind eq "trunk"} {
            lassign $box xl yl xh yh
            set width [expr {min($xh - $xl, $yh - $yl)}]
            if {$width < [dict get $rule $layer width]} {
                lappend lines "trunk $name: $layer segment [box_text $box] is [microns $width] wide, below [microns [dict get $rule $layer width]]"
            }
            lappend trunk_wires [list $name $layer $box]
        }
    }
}

# spacing of trunk wires to every other net's metal on their layer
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
                    foreach entry [via_boxes $via $x $y] { check_spacing $name {*}$entry }
                } else {
                    check_spacing $name [[$sbox getTechLayer] getName] \
                        [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    foreach shape [wire_shapes $net] {
        lassign $shape - layer box
        check_spacing $name $layer $box
    }
}
# macro pins and obstructions, from the master's frame into the die's
proc place_box {orient origin box} {
    lassign $origin ox oy
    set corners {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch $orient {
            R0 { lappend corners $x $y }
            R90 { lappend corners [expr {-$y}] $x }
            R180 { lappend corners [expr {-$x}] [expr {-$y}] }
            R270 { lappend corners $y [expr {-$x}] }
            MY { lappend corners [expr {-$x}] $y }
            MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
            MX { lappend corners $x [expr {-$y}] }
            MXR90 { lappend corners $y $x }
        }
    }
    lassign $corners x1 y1 x2 y2
    return [list [expr {min($x1, $x2) + $ox}] [expr {min($y1, $y2) + $oy}] [expr {max($x1, $x2) + $ox}] [expr {max($y1, $y2) + $oy}]]
}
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
}

set channel [open $report_file w]
foreach line $lines { puts $channel $line }
close $channel
puts "clock trunk report: [dict get $counts trunk] trunk and [dict get $counts leaf] leaf segments on [dict size $clock_nets] clock nets, [llength $lines] findings in $report_file"
foreach line [lrange $lines 0 19] { puts "  $line" }
if {[llength $lines] > 0} {
    puts "FAIL: the clock trunk report is not empty"
    exit 1
}
puts "PASS"
