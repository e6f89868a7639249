source flow/common.tcl
source flow/backend.tcl
load_stage 3_3_detail_place.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# sram clock pins off the tree
# The tree builder would give the macros a branch of their own, clocked well apart from their flops.
# Their clock pins are hung on the register tree once it is built.
set clock_nets [sta::find_all_clk_nets]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ni $clock_nets} continue
        dict lappend macro_clock_pins [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "clock pins of [dict size $macro_clock_pins] macros taken off the tree"

# clock tree
# Leaf clusters of 8 follow the kit's fanout limit of 8, which binds clock nets too. Obstruction awareness
# is off because it fed branches west of the keep-out from buffers east of it, over nets of 1 mm and more.
# The legalizer moves the few buffers that land in the keep-out or on a macro.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_buffer sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 40 \
    -distance_between_buffers 100 \
    -no_obstruction_aware \
    -apply_ndr none \
    -repair_clock_nets

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# clock port drivers
# The ports sit on the south edge, far from the roots that the tree builder placed, and the port's
# driving cell alone would give that wire a slow edge. A strong buffer beside each port drives it instead.
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $port]]
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [[$bterm getNet] getName] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_port_[get_full_name $port]
    }
}
set clock_nets [sta::find_all_clk_nets]

source flow/clock_tree.tcl

# registers that capture a net, through repair buffers only
proc capturing_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && [is_buffer $inst] && [output_of $inst] ne "NULL"} {
            lappend found {*}[capturing_registers [output_of $inst] [expr {$depth - 1}]]
        }
    }
    return $found
}

# registers that launch into a net, through a few levels of logic
proc launching_registers {net depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[is_register $inst]} { return [list $inst] }
    if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[launching_registers [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

proc clock_iterm {inst} {
    return [$inst findITerm [dict get $::register_masters [[$inst getMaster] getName]]]
}

# clock nets from a sink up to the root, through buffers, inverters and clock gates
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $path] < 64} {
        lappend path $net
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set next NULL
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] in $::clock_nets} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return $path
}

# a tree cell that drives something, which leaves out the tree builder's dummy loads
proc is_tree_cell {inst} {
    if {[is_sink $inst]} { return 0 }
    set net [output_of $inst]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# sinks off the trunk
# A net that drives tree cells and sinks together gets a leaf buffer for its sinks, so that every clock
# net is either a trunk, routed on Metal4 and Metal5, or a leaf.
set split 0
foreach net [sta::find_all_clk_nets] {
    set sinks {}
    set tree_cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_sink [$iterm getInst]]} { lappend sinks $iterm } elseif {[is_tree_cell [$iterm getInst]]} { incr tree_cells }
    }
    if {$sinks eq "" || $tree_cells == 0} continue
    # Groups of at most 8 sinks within 40 um of their first sink: sinks that the tree builder hung on one
    # trunk net can lie a millimetre apart, and one buffer between them gave a leaf of 0.67 ns slew.
    set sinks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $sinks]
    set groups {}
    foreach iterm $sinks {
        set box [$iterm getBBox]
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            set group [lindex $groups $g]
            if {[llength $group] >= 8} continue
            set head [[lindex $group 0] getBBox]
            set gap [expr {abs([$box xMin] - [$head xMin]) + abs([$box yMin] - [$head yMin])}]
            if {$gap <= [ord::microns_to_dbu 40.0]} {
                lset groups $g [linsert $group end $iterm]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $iterm] }
    }
    foreach group $groups {
        set net_option [expr {[llength $group] > 1 ? [list -net [$net getName]] : {}}]
        insert_buffer -buffer_cell sg13g2_buf_8 {*}$net_option -load_pins [lmap iterm $group { sta_pin $iterm }] \
            -location [centroid $group] -buffer_name clkbuf_sinks_$split -net_name clknet_sinks_$split
        incr split
    }
}
puts "leaf buffers added for sinks on trunk nets: $split"
estimate_parasitics -placement

# sram clock pins onto the register tree
# Each macro gets its own buffer beside its clock pin, so that its pins stay on a leaf net. The buffer is
# fed from the net of the macro's own buffered clock whose arrival puts the macro 0.1 to 0.3 ns ahead of
# the mean of its capture and drive flops, which are often behind a clock gate. Nearby nets are preferred,
# since a long feed adds delay and slew.
set macro_lead_min 0.1
set macro_lead_max 0.3
set macro_lead 0.2
set buffer_delay 0.12
set distance_cost [expr {0.002 / [ord::microns_to_dbu 1.0]}]
set macros {}
dict for {name pins} $macro_clock_pins {
    set inst [$block findInst $name]
    set flops {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            lappend flops {*}[capturing_registers $net 4]
        } elseif {[$iterm isInputSignal]} {
            lappend flops {*}[launching_registers $net 3]
        }
    }
    set flops [lsort -unique $flops]
    if {$flops eq ""} { error "macro $name: no capture or drive flops found" }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_macro_$name]
    set leaf [odb::dbNet_create $block clknet_macro_$name]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf
    set macro_iterms {}
    foreach pin $pins {
        set iterm [$inst findITerm [lindex $pin 0]]
        $iterm connect $leaf
        lappend macro_iterms $iterm
    }
    set pin_box [[lindex $macro_iterms 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [$pin_box yMin]
    set offset [ord::microns_to_dbu 4.0]
    if {[$pin_box yMin] <= [[$inst getBBox] yMin]} { set y [expr {$y - $offset}] } else { set y [expr {$y + $offset}] }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set macros $name [dict create input [$buffer findITerm A] leaf $leaf x $x y $y \
        flops [lmap flop $flops { clock_iterm $flop }] pins $macro_iterms tree [$block findNet [lindex $pins 0 1]]]
}

proc macro_lead {name} {
    set macro [dict get $::macros $name]
    return [expr {[mean_arrival [dict get $macro flops] slow] - [mean_arrival [dict get $macro pins] slow]}]
}

proc feed_macro {name} {
    global macro_lead macro_lead_min macro_lead_max buffer_delay distance_cost
    dict with ::macros $name {}
    [$input getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    set target [expr {[mean_arrival $flops slow] - $macro_lead - $buffer_delay}]

    # candidates by their arrival against the target and their distance
    set candidates {}
    foreach net [buffer_tree $tree] {
        if {[drives_sinks $net] || $net eq $leaf} continue
        set nearest ""
        set distance ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || $iterm eq $input} continue
            set box [$iterm getBBox]
            set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$distance eq "" || $gap < $distance} {
                set distance $gap
                set nearest $iterm
            }
        }
        if {$nearest eq ""} continue
        set arrival [clock_arrival [sta_pin $nearest] slow]
        if {$arrival eq ""} continue
        lappend candidates [list $net $arrival $distance]
    }
    if {$candidates eq ""} { error "macro $name: no net of its clock to hang on" }

    # Each trial corrects the next choice by half the delay that the arrival alone did not predict.
    set correction 0.0
    set tried {}
    set best ""
    for {set trial 0} {$trial < 6} {incr trial} {
        set choice ""
        foreach entry $candidates {
            lassign $entry net arrival distance
            if {$net in $tried} continue
            set cost [expr {abs($target - $correction - $arrival) + $distance_cost * $distance}]
            if {$choice eq "" || $cost < [lindex $choice 1]} { set choice [list $net $cost $arrival] }
        }
        if {$choice eq ""} break
        lassign $choice net - arrival
        lappend tried $net
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        estimate_parasitics -placement
        set flop_mean [mean_arrival $flops slow]
        set lead [expr {$flop_mean - [mean_arrival $pins slow]}]
        puts [format "macro %s on %s: lead %.3f ns over %d flops" $name [$net getName] $lead [llength $flops]]
        set correction [expr {0.5 * ($flop_mean - $buffer_delay - $arrival - $lead)}]
        set score [expr {abs($lead - $macro_lead)}]
        if {$best eq "" || $score < [lindex $best 1]} { set best [list $net $score $lead] }
        if {$lead >= $macro_lead_min + 0.02 && $lead <= $macro_lead_max - 0.02} break
    }
    $input disconnect
    $input connect [lindex $best 0]
    estimate_parasitics -placement

    # Feeds one level apart can differ by more than the window, so a slower cell trims a lead that is
    # still too large.
    set buffer [$input getInst]
    if {[lindex $best 2] > $macro_lead_max} {
        set chosen [list [[$buffer getMaster] getName] [expr {abs([lindex $best 2] - $macro_lead)}]]
        foreach master {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set lead [macro_lead $name]
            puts [format "macro %s through %s: lead %.3f ns" $name $master $lead]
            if {abs($lead - $macro_lead) < [lindex $chosen 1]} { set chosen [list $master [expr {abs($lead - $macro_lead)}]] }
            if {$lead < $macro_lead} break
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $chosen 0]]
        estimate_parasitics -placement
    }
}

foreach name [dict keys $macros] { feed_macro $name }

# Later feeds load the nets of earlier ones, so those that drifted out of the window are fed again.
for {set round 0} {$round < 2} {incr round} {
    set drifted {}
    foreach name [dict keys $macros] {
        set lead [macro_lead $name]
        if {$lead < $macro_lead_min || $lead > $macro_lead_max} { lappend drifted $name }
    }
    if {$drifted eq ""} break
    foreach name $drifted { feed_macro $name }
}
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# clock tree slew
# Sinks are built to 0.2 ns at the slow corner so that they stay under 150 ps at the typical corner.
# Other tree pins are held to 0.4 ns. A driver over its limit is sized up.
set sink_slew_limit 0.2
set tree_slew_limit 0.4
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc size_clock_drivers {} {
    global sink_slew_limit tree_slew_limit buffer_sizes
    for {set pass 0} {$pass < 3} {incr pass} {
        set resized 0
        foreach net [sta::find_all_clk_nets] {
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set size [lsearch $buffer_sizes [[$inst getMaster] getName]]
            if {$size < 0 || $size == [llength $buffer_sizes] - 1} continue
            set limit [expr {[drives_sinks $net] ? $sink_slew_limit : $tree_slew_limit}]
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set slew [pin_slew [sta_pin $iterm] slow]
                if {$slew > $worst} { set worst $slew }
            }
            if {$worst > $limit} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
                incr resized
            }
        }
        puts "clock drivers sized up: $resized"
        if {$resized == 0} break
        estimate_parasitics -placement
    }
}
size_clock_drivers

# trunks across the accumulator column
# Metal4 is blocked over every macro and Metal5 runs east and west, so a clock net whose driver and load
# lie on either side of a column macro goes round it. Run f4 read up to 0.595 ns of tree slew on such
# nets in the south channel. Their drivers move into the channel west of the column, level with their
# loads, so that the net reaches each accumulator channel from the west.
set column_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(u_acc[0-3]|u_cand).u_macro$} [$inst getName]]} {
        lappend column_macros [$inst getBBox]
    }
}
if {[llength $column_macros] != 5} { error "expected 5 macros in the accumulator column, found [llength $column_macros]" }
set column_x [tcl::mathfunc::min {*}[lmap box $column_macros { $box xMin }]]
proc across_column {y0 y1} {
    foreach box $::column_macros {
        if {min($y0, $y1) < [$box yMin] && max($y0, $y1) > [$box yMax]} { return 1 }
    }
    return 0
}
set channel_offset [ord::microns_to_dbu 12.0]
set moved 0
foreach net [sta::find_all_clk_nets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    if {$x < $column_x} continue
    set load_ys {}
    set across 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend load_ys $load_y
        if {$load_x >= $column_x && [across_column $y $load_y]} { set across 1 }
    }
    if {!$across} continue
    $inst setLocation [expr {$column_x - $channel_offset}] [expr {round([tcl::mathop::+ {*}$load_ys] / double([llength $load_ys]))}]
    incr moved
}
puts "clock drivers moved into the channel west of the accumulator column: $moved"
detailed_placement
estimate_parasitics -placement

# port registers, which the port budgets count from the mean arrival
set excluded_ports {clk pclk rst_n presetn scan_en test_mode}
set port_flops {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $excluded_ports} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend port_flops {*}[capturing_registers $net 4]
    } else {
        lappend port_flops {*}[launching_registers $net 4]
    }
}
set port_flops [lsort -unique $port_flops]

detailed_placement
estimate_parasitics -placement

# clock report

set report [open $reports/4_1_cts_clock.rpt w]
foreach corner [sta::scenes] {
    foreach clock {clk pclk} {
        set arrivals {}
        set mids {}
        set sink_slew 0.0
        foreach pin [all_registers -clock_pins -clock $clock] {
            set iterm [sta::sta_to_db_pin $pin]
            set arrival [clock_arrival $pin $corner]
            if {$arrival eq ""} continue
            dict set arrivals [$iterm getName] $arrival
            if {![[[$iterm getInst] getMaster] isBlock]} {
                dict set mids [[$iterm getInst] getName] [clock_arrival $pin $corner mid]
            }
            set sink_slew [expr {max($sink_slew, [pin_slew $pin $corner])}]
        }
        set values [dict values $arrivals]
        set latest [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[dict values $mids]]] / [dict size $mids]}]
        set port_offset 0.0
        foreach flop $port_flops {
            set name [$flop getName]
            if {![dict exists $mids $name]} continue
            set port_offset [expr {max($port_offset, abs([dict get $mids $name] - $mean))}]
        }
        puts $report [format "%-5s %-4s sinks %5d  latency %.3f to %.3f  skew %.3f  sink slew %.3f  port registers within %.3f of mean %.3f" \
            $corner $clock [dict size $arrivals] $earliest $latest [expr {$latest - $earliest}] $sink_slew $port_offset $mean]
    }
    dict for {name macro} $macros {
        set flops [dict get $macro flops]
        puts $report [format "%-5s macro %s leads its %d flops by %.3f" $corner $name [llength $flops] \
            [expr {[mean_arrival $flops $corner] - [mean_arrival [dict get $macro pins] $corner]}]]
    }
}
set tree_slew 0.0
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set tree_slew [expr {max($tree_slew, [pin_slew [sta_pin $iterm] slow])}]
    }
}
puts $report [format "slow  worst slew on any clock tree pin %.3f" $tree_slew]
close $report
puts [exec cat $reports/4_1_cts_clock.rpt]

report_stage 4_1_cts
save_stage 4_1_cts.odb
