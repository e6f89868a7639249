source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
set frozen $::env(FROZEN_BUILD)/results

read_db $frozen/6_final.odb
read_constraints
set_layers_and_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# fill cells out, so that new buffers find room
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}

# connectivity and cell places before the repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$iterm getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before [$net getName] [net_signature $net] }
}

# extracted parasitics of the frozen layout
# The repair times on them, and the resizer estimates only the nets that it changes.
read_spef -corner slow $frozen/6_final_slow.spef
read_spef -corner fast $frozen/6_final_fast.spef
report_stage 5_3_eco_before

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental

# clock drivers
# The repair leaves clock nets alone, so a clock buffer whose loads see more than 0.38 ns at the slow
# corner is sized up here, against the clock limit of 0.4 ns.
source flow/clock_tree.tcl
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach net [sta::find_all_clk_nets] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set size [lsearch $buffer_sizes [[[$driver getInst] getMaster] getName]]
    if {$size < 0 || $size == [llength $buffer_sizes] - 1} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set worst [expr {max($worst, [pin_slew [sta_pin $iterm] slow])}] }
    }
    if {$worst > 0.38} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
        incr resized
    }
}
puts "clock drivers sized up: $resized"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5

# Cells that the repair left alone are locked while the new and resized ones are legalized, so that
# few routed nets move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# Every net whose pins changed or moved is routed again from its new guides.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
puts "nets routed again: $touched"

detailed_route \
    -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt
if {![design_is_routed]} { error "design has unrouted nets" }

estimate_parasitics -global_routing
report_stage 5_3_eco
save_stage 5_2_detail_route.odb
