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
read_spef -corner slow $frozen/6_final_slow.spef
read_spef -corner fast $frozen/6_final_fast.spef
report_stage 5_3_eco_before

# repair with global-route parasitics for the nets that change
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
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
check_antennas -report_file $reports/5_3_eco_antennas.rpt
if {![design_is_routed]} { error "design has unrouted nets" }

estimate_parasitics -global_routing
report_stage 5_3_eco
save_stage 5_2_detail_route.odb
