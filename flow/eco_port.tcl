# last routing pass of the ECO stage: the trunks from the clock ports, alone
# Read back by a later pass, the router dropped the Metal4 run from the pclk pin to its first via (run of
# the stage on f6: the run was there after the trunk pass and gone after the signal pass), which leaves
# pclk open, as it did in an incremental route before (run record "ECO stage on run f6: clock leaves and a
# full reroute"). So the trunks that start at a port lose their wires once every other net is routed,
# and are routed again alone, with Metal4 as the lowest routing layer, in a session of their own that no
# later pass reads back, with any trunk that an earlier pass left without wires.
set threads [thread_count]
source flow/common.tcl
source flow/backend.tcl
set_thread_count $threads
set ::clock_tree_built 1
source flow/eco_guides.tcl

load_stage 5_3_eco_setup.odb
set block [ord::get_db_block]
set port_trunks {}
set others {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL" && ([llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL")} {
        lappend port_trunks $net
    } else {
        lappend others $net
    }
}
puts "trunks from ports and trunks without wires, routed again: [join [lmap net $port_trunks {$net getName}] { }]"
if {[llength $port_trunks] == 0} { error "no trunk from a clock port found" }
foreach net $port_trunks {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set held [hold_guides $others]
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route \
    -output_drc $reports/5_3_eco_port_drc.rpt \
    -droute_end_iter 3 \
    -verbose 1
restore_guides $held
puts "nets with antenna violations after the port trunks: [check_antennas -report_file $reports/5_3_eco_port_antennas.rpt]"
if {![design_is_routed]} { error "design has unrouted nets" }
report_design_area
save_stage 5_2_detail_route.odb
