# held routing session of the ECO stage's trunk step, from the DEF that flow/eco_trunks.tcl writes
# The router reads back every routed net and may rewrite it, and it chooses a pin's access afresh, so a
# trunk routed among kept wires took new access points and ran through neighbours' metal (trial f6z2).
# Here every net that is not routed becomes a special net, with its metal as special wiring that the
# router keeps clear of or reports. Special wiring made in a session read from the .odb stopped the
# router (DRT-0300), so the session starts from the DEF, and the routed trunks go back to the stage's
# database as written wires (flow/eco_wires.tcl).
# Signal nets are held only below Metal4: their wires and vias on Metal4 and Metal5 are left out, so that
# the trunks take the straight ways on those layers. With all of a signal net's metal held (trial f6z4),
# trunks went round it: the net from the clk port buffer to the tree's root ran in 23 jogs between
# Metal4 and Metal5 where it had run straight (43 um and 16 vias more, 0.024 ns later at the slow corner),
# a net of the combiner's tree ran 71 um longer (0.108 ns later at 30 sinks), and the clk skew at the slow
# corner read 0.619 ns against 0.6. flow/eco_trunks.tcl clears the signal nets whose left-out metal the
# new trunks meet. Nets on ports are held whole.
set threads [thread_count]
source flow/common.tcl
set_thread_count $threads
source scripts/geometry.tcl
source flow/eco_wires.tcl
set out $::env(ECO_HELD_OUT)

read_physical_libraries
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# wires of the earlier sessions, in order
foreach file $::env(ECO_HELD_REPLAY) {
    dict for {name ops} [read_wires $file] { build_wire [$block findNet $name] $ops }
}

proc read_names {file} {
    set names {}
    set channel [open $file]
    foreach name [split [string trim [read $channel]] "\n"] {
        if {$name eq ""} continue
        if {[[ord::get_db_block] findNet $name] eq "NULL"} { error "no net $name" }
        dict set names $name 1
    }
    close $channel
    return $names
}
set routed [read_names $::env(ECO_HELD_ROUTE)]
set cleared [read_names $::env(ECO_HELD_CLEAR)]

# a wire, pad or via with metal on Metal4 or Metal5
proc upper_shape {shape} {
    if {[lindex $shape 0] eq "via"} {
        foreach entry [lindex $shape 4] {
            if {[lindex $entry 0] in {Metal4 Metal5}} { return 1 }
        }
        return 0
    }
    return [expr {[lindex $shape 1] in {Metal4 Metal5}}]
}

# everything else held, the cleared signal nets without their wires, the other signal nets below Metal4
set held 0
set upper_left 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $routed $name]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        continue
    }
    set shapes {}
    if {![dict exists $cleared $name]} { set shapes [net_shapes $net] }
    if {[$net getNonDefaultRule] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] == 0} {
        set kept {}
        foreach shape $shapes {
            if {[upper_shape $shape]} { incr upper_left; continue }
            lappend kept $shape
        }
        set shapes $kept
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
    if {[llength $shapes] == 0} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - name x y
            set via [$tech findVia $name]
            if {$via eq "NULL"} { set via [$block findVia $name] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign [lindex $shape 2] xl yl xh yh
            odb::dbSBox_create $swire [$tech findLayer [lindex $shape 1]] $xl $yl $xh $yh NONE
        }
    }
}
puts "held session: [dict size $routed] trunks routed, $held nets held, [dict size $cleared] of them cleared;\
    signal shapes on Metal4 and Metal5 left out: $upper_left"

set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50
# Ten iterations: in a side test of f6z4's first session, they left 6 violations against 40 after five,
# and the sessions after it 1 and 1 (f6z4 with five: 707, 40, 3, 4, 15, 2 in six sessions).
detailed_route \
    -output_drc ${out}_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1
write_wires ${out}_wires.tcl [lsort [dict keys $routed]]
