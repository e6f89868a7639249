set wire_path_iterator [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set wire_path_shape [odb::new_dbWirePathShape]
set wire_decoder [odb::dbWireDecoder]

proc via_metal {via x y} {
    set found {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend found [list [$layer getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
    }
    return $found
}

# Every metal shape of a net's routing, as a list of
#   wire LAYER BOX WIDTH
#   via NAME X Y {{LAYER BOX} ...}
#   pad LAYER BOX X Y
# The path iterator skips the router's patches (RECT), so they are decoded apart. The decoder gives
# their layer and point, and the raw wire data their extent, matched by order.
proc net_shapes {net} {
    global wire_path_iterator wire_path wire_path_shape wire_decoder
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set found {}

    $wire_path_iterator begin $wire
    while {[$wire_path_iterator getNextPath $wire_path]} {
        while {[$wire_path_iterator getNextShape $wire_path_shape]} {
            set shape [$wire_path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$wire_path_shape cget -point]
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                if {$via eq "NULL"} { error "[$net getName]: via without a definition" }
                lappend found [list via [$via getName] [$point x] [$point y] [via_metal $via [$point x] [$point y]]]
            } else {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL"} { error "[$net getName]: wire without a layer" }
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                set width [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
                lappend found [list wire [$layer getName] $box $width]
            }
        }
    }

    # patches
    # decoder opcodes: 0 to 3 start a path on a layer, 4 and 5 points, 6 and 7 vias, 8 a patch, 9 to 11
    # pins and rules, 12 the end
    set places {}
    set layer ""
    set x ""
    set y ""
    $wire_decoder begin $wire
    while 1 {
        set opcode [$wire_decoder next]
        switch $opcode {
            0 - 1 - 2 - 3 { set layer [$wire_decoder getLayer] }
            4 { lassign [$wire_decoder getPoint] x y }
            5 { lassign [lrange [$wire_decoder getPoint_ext] 0 1] x y }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$wire_decoder getVia] : [$wire_decoder getTechVia]}]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            8 { lappend places [list [$layer getName] $x $y] }
            9 - 10 - 11 {}
            12 break
            default { error "[$net getName]: wire opcode $opcode not understood" }
        }
    }
    if {[llength $places] == 0} { return $found }

    # raw entries: opcode 14 is a patch, its four offsets in that entry and the next three
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    if {[llength $offsets] != [llength $places]} {
        error "[$net getName]: [llength $places] patches decoded, [llength $offsets] in the raw wire data"
    }
    foreach place $places offset $offsets {
        lassign $place layer x y
        lassign $offset x1 y1 x2 y2
        lappend found [list pad $layer \
            [list [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]] $x $y]
    }
    return $found
}

# master shapes into the die, by the instance's orientation and origin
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

# boxes less one box, cut into bands: whole width below and above it, beside it in its height
proc subtract {boxes cut} {
    lassign $cut cxl cyl cxh cyh
    set result {}
    foreach box $boxes {
        lassign $box xl yl xh yh
        if {$cxl >= $xh || $cxh <= $xl || $cyl >= $yh || $cyh <= $yl} {
            lappend result $box
            continue
        }
        if {$cyl > $yl} { lappend result [list $xl $yl $xh $cyl] }
        if {$cyh < $yh} { lappend result [list $xl $cyh $xh $yh] }
        set low [expr {max($yl, $cyl)}]
        set high [expr {min($yh, $cyh)}]
        if {$cxl > $xl} { lappend result [list $xl $low $cxl $high] }
        if {$cxh < $xh} { lappend result [list $cxh $low $xh $high] }
    }
    return $result
}

proc overlaps {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    return [expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}]
}
