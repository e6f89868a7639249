# corner pass of the ECO stage: signal nets nearer than double spacing to a trunk wire on Metal4 or Metal5
# The leaf pass routes such nets again under obstructions over the trunk wires grown by double spacing, in
# the same call as the leaves and the nets cleared round the trunks' pins. There the router counts tens of
# thousands of markers against obstructions over fixed metal, and its report stops at 10,000 shorts, so
# that it left net10269's Via4 landing 0.065 um inside such an obstruction, 0.355 um from a 2 um Metal5
# piece of clknet_5_23_0_u_combine.datapath_clk, without a line in its report (runs f6u and f6w). Here
# the same nets, found again on the mend pass's database, lose their wires and are routed again under the
# same obstructions in a session of their own, where the router sees only the trunks' read-back markers
# besides: on run f6w's database, net10269 then kept double spacing (a trial on a seven-thread mend-pass
# database, four threads). The obstructions go once the nets are routed.
set threads [thread_count]
source flow/common.tcl
set_thread_count $threads
set ::clock_tree_built 1
source flow/eco_guides.tcl
source scripts/geometry.tcl

load_stage 5_3_eco_mend.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The rule is the leaf pass's (flow/eco_tidy.tcl): a signal net with metal on Metal4 or Metal5 nearer than
# double spacing to a trunk wire on that layer. Returns a dict of such nets, each with a dict of the trunk
# wires as {layer box}.
proc box_distance {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    set dx [expr {max(0, max($bxl - $axh, $axl - $bxh))}]
    set dy [expr {max(0, max($byl - $ayh, $ayl - $byh))}]
    return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}
proc corner_neighbours {} {
    set tech [ord::get_db_tech]
    set bucket [ord::microns_to_dbu 10.0]
    set spacing {}
    foreach layer {Metal4 Metal5} { dict set spacing $layer [expr {2 * [[$tech findLayer $layer] getSpacing]}] }
    set index {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
        foreach shape [net_shapes $net] {
            lassign $shape type layer box
            if {$type ne "wire" || ![dict exists $spacing $layer]} continue
            set grow [dict get $spacing $layer]
            lassign $box xl yl xh yh
            for {set i [expr {($xl - $grow) / $bucket}]} {$i <= ($xh + $grow) / $bucket} {incr i} {
                for {set j [expr {($yl - $grow) / $bucket}]} {$j <= ($yh + $grow) / $bucket} {incr j} {
                    dict lappend index "$layer $i $j" [list $net $box]
                }
            }
        }
    }
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
        foreach shape [net_shapes $net] {
            set entries [expr {[lindex $shape 0] eq "via" ? [lindex $shape 4] : [list [lrange $shape 1 2]]}]
            foreach entry $entries {
                lassign $entry layer box
                if {![dict exists $spacing $layer]} continue
                lassign $box xl yl xh yh
                for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
                    for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
                        if {![dict exists $index "$layer $i $j"]} continue
                        foreach trunk [dict get $index "$layer $i $j"] {
                            lassign $trunk owner trunk_box
                            if {[box_distance $box $trunk_box] < [dict get $spacing $layer]} {
                                dict set found $net "$layer $trunk_box" [list $layer $trunk_box]
                            }
                        }
                    }
                }
            }
        }
    }
    return $found
}
proc names {nets} { return [join [lmap net $nets {$net getName}] { }] }

set near [corner_neighbours]
set movable {}
set fixed {}
dict for {net boxes} $near {
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} { lappend fixed $net } else { lappend movable $net }
}
puts "signal nets within double spacing of a trunk wire on Metal4 or Metal5: [llength $movable] ([names $movable]);\
    left alone (ports or clock nets): [llength $fixed] ([names $fixed])"
if {[llength $movable] > 0} {
    set obstructions {}
    foreach net $movable {
        foreach entry [dict values [dict get $near $net]] {
            lassign $entry name box
            set layer [$tech findLayer $name]
            set grow [expr {2 * [$layer getSpacing]}]
            lassign $box xl yl xh yh
            lappend obstructions [odb::dbObstruction_create $block $layer [expr {$xl - $grow}] [expr {$yl - $grow}] \
                [expr {$xh + $grow}] [expr {$yh + $grow}]]
        }
        odb::dbWire_destroy [$net getWire]
    }
    set picked {}
    foreach net $movable { dict set picked $net 1 }
    set others {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $picked $net]} { lappend others $net }
    }
    set held [hold_guides $others]
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    detailed_route -output_drc $reports/5_3_eco_corner_drc.rpt -droute_end_iter 6 -verbose 1
    restore_guides $held
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
}
set still [corner_neighbours]
puts "after the pass: [dict size $still] nets within double spacing of a trunk wire ([names [dict keys $still]])"
puts "nets with antenna violations after the corner pass: [check_antennas -report_file $reports/5_3_eco_corner_antennas.rpt]"
if {![design_is_routed]} { error "design has unrouted nets" }
save_stage 5_3_eco_corner.odb
