source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bad $build/bad
file mkdir $bad

# clock nets by kind, in a fixed order
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [[sta::sta_to_db_pin $pin] getName] 1 }
set leaves {}
set trunks {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sta::find_all_clk_nets]] {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[dict exists $sinks [$iterm getName]]} { set leaf 1 }
    }
    if {$leaf} { lappend leaves $net } elseif {[$net getNonDefaultRule] ne "NULL"} { lappend trunks $net }
}

# skew and slew: one leaf net of clk, the clock that the skew check measures, with its resistance raised
# a thousandfold in the slow parasitics
# A plain name needs no escapes to be found in the parasitics' name map.
set clk_sinks {}
foreach pin [all_registers -clock_pins -clock clk] { dict set clk_sinks [[sta::sta_to_db_pin $pin] getName] 1 }
set leaf ""
foreach net $leaves {
    if {![regexp {^[A-Za-z0-9_]+$} [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[dict exists $clk_sinks [$iterm getName]]} { set leaf $net }
    }
    if {$leaf ne ""} break
}
if {$leaf eq ""} { error "no leaf net of clk with a plain name" }
set source [open $results/6_final_slow.spef]
set spef [read $source]
close $source
set key [$leaf getName]
foreach line [split $spef "\n"] {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && $name eq [$leaf getName]} { set key $index }
}
set out [open $bad/6_final_slow.spef w]
set inside 0
set section ""
set raised 0
foreach line [split $spef "\n"] {
    if {[regexp {^\*D_NET (\S+)} $line -> name]} { set inside [expr {$name eq $key}] }
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {}
    if {$inside && $section eq "RES" && [regexp {^(\d+ \S+ \S+ )(\S+)\s*$} $line -> head value]} {
        set line "$head[expr {$value * 1000.0}]"
        incr raised
    }
    puts $out $line
}
close $out
if {$raised == 0} { error "no resistance found for [$leaf getName] in the slow parasitics" }
puts "raised $raised resistors of leaf net [$leaf getName]"

# trunk report: wires of the wrong kind appended to a trunk, a leaf and a signal net
set trunk_shape ""
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach trunk $trunks {
    $path_iterator begin [$trunk getWire]
    while {$trunk_shape eq "" && [$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal4 Metal5}} {
                set trunk_shape [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                break
            }
        }
    }
    if {$trunk_shape ne ""} break
}
if {$trunk_shape eq ""} { error "no trunk wire on Metal4 or Metal5" }
lassign $trunk_shape layer_name xl yl xh yh
set layer [$tech findLayer $layer_name]
set micron [ord::microns_to_dbu 1.0]
set encoder [odb::new_dbWireEncoder]

proc append_segment {net layer x1 y1 x2 y2} {
    global encoder
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
}

# off Metal4 and Metal5, then below double width
append_segment $trunk [$tech findLayer Metal3] $xl $yl [expr {$xl + 5 * $micron}] $yl
append_segment $trunk [$tech findLayer Metal4] $xl $yl $xl [expr {$yl + 5 * $micron}]

# a leaf on Metal5
set leaf_box [[lindex [$leaf getITerms] 0] getBBox]
append_segment $leaf [$tech findLayer Metal5] [$leaf_box xMin] [$leaf_box yMin] [expr {[$leaf_box xMin] + 5 * $micron}] [$leaf_box yMin]

# a signal wire 0.3 um from the trunk wire, under the doubled spacing of 0.42 um
set gap [ord::microns_to_dbu 0.3]
set half [expr {[$layer getWidth] / 2}]
set signal ""
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set signal $net; break }
}
if {$xh - $xl > $yh - $yl} {
    set y [expr {$yh + $gap + $half}]
    append_segment $signal $layer $xl $y $xh $y
} else {
    set x [expr {$xh + $gap + $half}]
    append_segment $signal $layer $x $yl $x $yh
}
puts "bad wires on trunk [$trunk getName], leaf [$leaf getName] and signal [$signal getName]"

write_db $bad/clock_trunk_bad.odb
