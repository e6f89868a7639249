source scripts/geometry.tcl
source scripts/antenna_areas.tcl
set database $::env(CHECK_DB)
set lef_file $::env(CHECK_LEF)
set cell_lefs $::env(CHECK_CELLS)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set findings {}

proc finding {text} { lappend ::findings $text }
proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc box_text {box} {
    lassign $box xl yl xh yh
    return "([microns $xl] [microns $yl]) ([microns $xh] [microns $yh])"
}

# LEF, read line by line: every line must be one of the statements below, in its place
proc dbu_value {text line_number} {
    if {![string is double -strict $text]} { error "$::lef_file:$line_number: $text is not a number" }
    set value [expr {$text * $::dbu}]
    if {abs($value - round($value)) > 1e-6} { error "$::lef_file:$line_number: $text is off the database grid" }
    return [expr {round($value)}]
}

set source [open $lef_file]
set lef_lines [split [read $source] "\n"]
close $source
set context top
set macro ""
set lef {}
set lef_pins {}
set obstructions {}
set line_number 0
foreach line $lef_lines {
    incr line_number
    set text [regsub -all {\s+} [string trim [regsub {#.*$} $line ""]] " "]
    if {$text eq ""} continue
    set understood 1
    switch $context {
        top {
            if {[regexp {^VERSION \S+ ;$} $text] || [regexp {^BUSBITCHARS "\[\]" ;$} $text] || [regexp {^DIVIDERCHAR "/" ;$} $text]} {
            } elseif {$text eq "UNITS"} {
                set context units
            } elseif {[regexp {^MACRO (\S+)$} $text -> name]} {
                if {$macro ne ""} { error "$lef_file:$line_number: a second macro $name" }
                set macro $name
                set context macro
            } elseif {$text eq "END LIBRARY"} {
                set context end
            } else { set understood 0 }
        }
        units {
            if {[regexp {^DATABASE MICRONS (\d+) ;$} $text -> units]} {
                dict set lef units $units
            } elseif {$text eq "END UNITS"} {
                set context top
            } else { set understood 0 }
        }
        macro {
            if {[regexp {^CLASS (\S+) ;$} $text -> value]} {
                dict set lef class $value
            } elseif {[regexp {^ORIGIN (\S+) (\S+) ;$} $text -> x y]} {
                dict set lef origin [list [dbu_value $x $line_number] [dbu_value $y $line_number]]
            } elseif {[regexp {^FOREIGN (\S+) (\S+) (\S+) ;$} $text -> name x y]} {
                dict set lef foreign [list $name [dbu_value $x $line_number] [dbu_value $y $line_number]]
            } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $text -> width height]} {
                dict set lef size [list [dbu_value $width $line_number] [dbu_value $height $line_number]]
            } elseif {[regexp {^SYMMETRY ((?:X|Y|R90)(?: (?:X|Y|R90))*) ;$} $text -> value]} {
                dict set lef symmetry $value
            } elseif {[regexp {^SITE (\S+) ;$} $text -> value]} {
                dict set lef site $value
            } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
                if {[dict exists $lef_pins $pin]} { error "$lef_file:$line_number: pin $pin twice" }
                dict set lef_pins $pin {direction "" use "" shapes {} model "" gate {} diff {}}
                set context pin
            } elseif {$text eq "OBS"} {
                set context obs
                set layer ""
            } elseif {$text eq "END $macro"} {
                set context top
            } else { set understood 0 }
        }
        pin {
            if {[regexp {^DIRECTION (\S+) ;$} $text -> value]} {
                dict set lef_pins $pin direction $value
            } elseif {[regexp {^USE (\S+) ;$} $text -> value]} {
                dict set lef_pins $pin use $value
            } elseif {[regexp {^ANTENNAMODEL (OXIDE\d+) ;$} $text -> value]} {
                dict set lef_pins $pin model $value
            } elseif {[regexp {^ANTENNA(GATE|DIFF)AREA (\S+) LAYER (\S+) ;$} $text -> kind value layer]} {
                if {![string is double -strict $value]} { error "$lef_file:$line_number: $value is not a number" }
                set key [string tolower $kind]
                if {[dict get $lef_pins $pin $key] ne ""} { error "$lef_file:$line_number: a second $key area for $pin" }
                if {$key eq "gate" && [dict get $lef_pins $pin model] ne "OXIDE1"} {
                    error "$lef_file:$line_number: gate area of $pin outside the OXIDE1 model"
                }
                dict set lef_pins $pin $key [list $value $layer]
            } elseif {$text eq "PORT"} {
                set context port
                set layer ""
            } elseif {$text eq "END $pin"} {
                set context macro
            } else { set understood 0 }
        }
        port - obs {
            if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
            } elseif {[regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $text -> x1 y1 x2 y2]} {
                if {$layer eq ""} { error "$lef_file:$line_number: RECT before any LAYER" }
                set box [list [dbu_value $x1 $line_number] [dbu_value $y1 $line_number] \
                    [dbu_value $x2 $line_number] [dbu_value $y2 $line_number]]
                lassign $box xl yl xh yh
                if {$xl >= $xh || $yl >= $yh} { error "$lef_file:$line_number: RECT without area" }
                if {$context eq "port"} {
                    dict with lef_pins $pin { lappend shapes [list $layer $box] }
                } else {
                    dict lappend obstructions $layer $box
                }
            } elseif {$text eq "END"} {
                set context [expr {$context eq "port" ? "pin" : "macro"}]
            } else { set understood 0 }
        }
        end { set understood 0 }
    }
    if {!$understood} { error "$lef_file:$line_number: not understood here ($context): $text" }
}
if {$context ne "end"} { error "$lef_file ends inside $context, without END LIBRARY" }

# OpenROAD must read the same file into a master with the same pins and obstructions
read_lef $lef_file
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} { error "OpenROAD read no master $macro from $lef_file" }
set obstruction_count [llength [concat {*}[dict values $obstructions]]]
if {[llength [$master getMTerms]] != [dict size $lef_pins] || [llength [$master getObstructions]] != $obstruction_count} {
    error "OpenROAD read [llength [$master getMTerms]] pins and [llength [$master getObstructions]] obstructions,\
        this check [dict size $lef_pins] and $obstruction_count"
}

set modelled 0
foreach mterm [$master getMTerms] {
    if {[$mterm hasDefaultAntennaModel]} { incr modelled }
}
set gate_pins 0
dict for {name pin} $lef_pins {
    if {[dict get $pin gate] ne ""} { incr gate_pins }
}
if {$modelled != $gate_pins} {
    error "OpenROAD read an antenna model on $modelled pins, this check a gate area on $gate_pins"
}

# size, site and origin
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set site [lsort -unique [lmap row [$block getRows] { [$row getSite] getName }]]
set expected [dict create units $dbu class BLOCK origin {0 0} foreign [list [$block getName] 0 0] \
    size [list [$die dx] [$die dy]] site $site]
if {$macro ne [$block getName]} { finding "macro $macro, the block is [$block getName]" }
if {[$die xMin] != 0 || [$die yMin] != 0} { finding "the die starts at [box_text $die_box], not at the origin" }
dict for {key value} $expected {
    if {![dict exists $lef $key]} {
        finding "no $key in the LEF"
    } elseif {[dict get $lef $key] ne $value} {
        finding "$key is [dict get $lef $key] in the LEF, $value in the database"
    }
}

# layers: Metal1 to TopMetal1
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} { lappend layers [$layer getName] }
}
set used [dict keys $obstructions]
dict for {name pin} $lef_pins { foreach shape [dict get $pin shapes] { lappend used [lindex $shape 0] } }
foreach layer [lsort -unique $used] {
    if {$layer ni $layers} { finding "LEF layer $layer is not one of $layers" }
}

# pins: name, direction, use, layer and place
set pin_shapes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set drawn {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend drawn [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {![dict exists $lef_pins $name]} {
        finding "pin $name is missing from the LEF"
        continue
    }
    set pin [dict get $lef_pins $name]
    if {[dict get $pin direction] ne [$bterm getIoType]} {
        finding "pin $name is [dict get $pin direction] in the LEF, [$bterm getIoType] in the database"
    }
    if {[dict get $pin use] ne [$bterm getSigType]} {
        finding "pin $name is used as [dict get $pin use] in the LEF, [$bterm getSigType] in the database"
    }
    set shapes [dict get $pin shapes]
    if {[lsort $shapes] ne [lsort $drawn]} {
        set lef_text [lmap shape [lrange [lsort $shapes] 0 1] { concat [lindex $shape 0] [box_text [lindex $shape 1]] }]
        set drawn_text [lmap shape [lrange [lsort $drawn] 0 1] { concat [lindex $shape 0] [box_text [lindex $shape 1]] }]
        finding "pin $name: LEF [join $lef_text {, }], database [join $drawn_text {, }]"
    }
    foreach shape $shapes { dict lappend pin_shapes [lindex $shape 0] [list $name [lindex $shape 1]] }
}
dict for {name pin} $lef_pins {
    if {[$block findBTerm $name] eq "NULL"} { finding "LEF pin $name is not a port of the block" }
}

# antenna areas: each signal pin gives the gate and diffusion areas that its net joins inside the block,
# summed from the cells' LEF files, on the pin's own layer; a supply pin gives none
set cell_areas [cell_antenna_areas $cell_lefs]
set antenna_counts {gate 0 diff 0}
dict for {name pin} $lef_pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    set expected {0.0 0.0}
    if {[$bterm getSigType] ni {POWER GROUND}} {
        set net [$bterm getNet]
        if {$net ne "NULL"} { set expected [net_antenna_areas $net $cell_areas] }
    }
    set layers_of_pin [lsort -unique [lmap shape [dict get $pin shapes] { lindex $shape 0 }]]
    foreach key {gate diff} value $expected {
        set given [dict get $pin $key]
        if {$given eq ""} {
            if {$value > 0} { finding "pin $name: no $key area in the LEF, [format %.4f $value] um2 in the database" }
            continue
        }
        dict incr antenna_counts $key
        lassign $given area layer
        if {abs($area - $value) > 6e-5} {
            finding "pin $name: $key area $area um2 in the LEF, [format %.4f $value] um2 in the database"
        }
        if {$layer ni $layers_of_pin} { finding "pin $name: $key area on $layer, the pin is on $layers_of_pin" }
    }
}

# supply pins on the TopMetal1 straps
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list TopMetal1 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            }
        }
    }
    set name [$net getName]
    if {[llength $straps] == 0} { finding "supply $name has no TopMetal1 strap" }
    if {![dict exists $lef_pins $name]} continue
    if {[lsort [dict get $lef_pins $name shapes]] ne [lsort $straps]} {
        finding "pin $name: [llength [dict get $lef_pins $name shapes]] LEF shapes, [llength $straps] TopMetal1 straps, not the same"
    }
}

# pins apart from each other, obstructions clear of the pins
dict for {layer entries} $pin_shapes {
    set count [llength $entries]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $entries $i] first first_box
            lassign [lindex $entries $j] second second_box
            if {$first ne $second && [overlaps $first_box $second_box]} { finding "pins $first and $second overlap on $layer" }
        }
    }
}
dict for {layer boxes} $obstructions {
    if {![dict exists $pin_shapes $layer]} continue
    foreach box $boxes {
        foreach entry [dict get $pin_shapes $layer] {
            if {[overlaps $box [lindex $entry 1]]} { finding "$layer obstruction [box_text $box] covers pin [lindex $entry 0]" }
        }
    }
}

# keep-out open on Metal1 to Metal3, monitor access window open on Metal4, Metal5 and TopMetal1
set openings {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$layer in {Metal1 Metal2 Metal3}} {
        dict lappend openings $layer [list keep-out $corners]
    } elseif {$layer in {Metal4 Metal5}} {
        dict lappend openings $layer [list "monitor access window" $corners]
        dict lappend openings TopMetal1 [list "monitor access window" $corners]
    }
}
foreach layer {Metal1 Metal2 Metal3} {
    if {![dict exists $openings $layer]} { finding "the database has no keep-out on $layer" }
}
set state [dict create keep-out open "monitor access window" [expr {[dict exists $openings Metal4] ? "open" : "none in the database"}]]
dict for {layer entries} $openings {
    foreach entry [lsort -unique $entries] {
        lassign $entry what corners
        if {[dict exists $obstructions $layer]} {
            foreach box [dict get $obstructions $layer] {
                if {[overlaps $box $corners]} {
                    finding "$layer obstruction [box_text $box] closes the $what [box_text $corners]"
                    dict set state $what closed
                }
            }
        }
        if {$what eq "keep-out" && [dict exists $pin_shapes $layer]} {
            foreach pin_entry [dict get $pin_shapes $layer] {
                if {[overlaps [lindex $pin_entry 1] $corners]} {
                    finding "pin [lindex $pin_entry 0] lies in the keep-out on $layer"
                    dict set state keep-out closed
                }
            }
        }
    }
}

# cover: the die less the obstructions and pins must leave no routed or cell shape of the block uncovered
set bucket [ord::microns_to_dbu 20.0]
set index {}
foreach layer $layers {
    set pieces [list $die_box]
    if {[dict exists $obstructions $layer]} {
        foreach box [dict get $obstructions $layer] { set pieces [subtract $pieces $box] }
    }
    if {[dict exists $pin_shapes $layer]} {
        foreach entry [dict get $pin_shapes $layer] { set pieces [subtract $pieces [lindex $entry 1]] }
    }
    foreach piece $pieces {
        lassign $piece xl yl xh yh
        for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
            for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
                dict lappend index "$layer $i $j" $piece
            }
        }
    }
}

set counts {}
set uncovered {}
proc cover {what owner layer box} {
    global index bucket die_box layers counts uncovered
    dict incr counts $layer
    if {$layer ni $layers} {
        dict incr uncovered "$layer off the LEF layers"
        if {[dict get $uncovered "$layer off the LEF layers"] <= 3} { finding "$what of $owner on $layer, not a layer of the LEF" }
        return
    }
    lassign $box xl yl xh yh
    lassign $die_box dxl dyl dxh dyh
    set open ""
    if {$xl < $dxl || $yl < $dyl || $xh > $dxh || $yh > $dyh} {
        set open "outside the die"
    } else {
        for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket && $open eq ""} {incr i} {
            for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket && $open eq ""} {incr j} {
                if {![dict exists $index "$layer $i $j"]} continue
                foreach piece [dict get $index "$layer $i $j"] {
                    if {[overlaps $box $piece]} { set open "uncovered where [box_text $piece] is open"; break }
                }
            }
        }
    }
    if {$open eq ""} return
    dict incr uncovered $layer
    if {[dict get $uncovered $layer] <= 5} { finding "$layer $what of $owner at [box_text $box] is $open" }
}

foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                lassign [$sbox getViaXY] x y
                foreach entry [via_metal $via $x $y] { cover via $name {*}$entry }
            } else {
                cover wire $name [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach shape [net_shapes $net] {
        switch [lindex $shape 0] {
            via { foreach entry [lindex $shape 4] { cover via $name {*}$entry } }
            wire { cover wire $name [lindex $shape 1] [lindex $shape 2] }
            pad { cover patch $name [lindex $shape 1] [lindex $shape 2] }
        }
    }
}

set master_shapes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $master_shapes $master_name]} {
        set shapes {}
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                if {[llength [$mpin getPolygonGeometry]] > 0} { error "$master_name has polygon pins, which this check does not read" }
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend shapes [list [$layer getName] $box]
        }
        dict set master_shapes $master_name $shapes
    }
    foreach shape [dict get $master_shapes $master_name] {
        lassign $shape layer box
        cover "cell shape" [$inst getName] $layer [place_box [$inst getOrient] [$inst getOrigin] $box]
    }
}

# verdict
set shape_count 0
foreach layer [dict keys $counts] { incr shape_count [dict get $counts $layer] }
puts "LEF check of $lef_file against $database"
foreach key {size site} {
    if {![dict exists $lef $key]} { dict set lef $key none }
}
puts "  macro $macro, size [lmap value [dict get $lef size] { microns $value }] um, site [dict get $lef site],\
    [dict size $lef_pins] pins, $obstruction_count obstruction rectangles"
puts "  antenna areas: [dict get $antenna_counts gate] pins with a gate area, [dict get $antenna_counts diff] with a diffusion area"
puts "  keep-out on Metal1 to Metal3 [dict get $state keep-out], monitor access window [dict get $state {monitor access window}]"
puts "  $shape_count block shapes on [dict size $counts] layers, uncovered: [expr {[dict size $uncovered] ? $uncovered : 0}]"
foreach line [lrange $findings 0 29] { puts "  $line" }
if {[llength $findings] > 0} {
    puts "FAIL: [llength $findings] differences between the LEF and the database"
    exit 1
}
puts "PASS"
