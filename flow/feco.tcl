# functional ECO on the routed database of the ECO stage: the settings hold gate closes during presetn
# The patch (eco/hold_gate_reset.patch) ANDs the register reset into the enable of u_regs.u_hold_gate. One
# AND gate goes beside the gate cell, with its reset input on a branch of the register reset tree, and only
# the three nets that it touches are routed. The SDC that the patch changes differs in comments alone, so
# the flow's copy is read here.
set threads [thread_count]
source flow/common.tcl
source flow/backend.tcl
set_thread_count $threads
set ::clock_tree_built 1
source flow/eco_guides.tcl
set frozen $::env(FROZEN_BUILD)/results

read_db $frozen/6_final.odb
read_constraints
set_layers_and_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]

# extracted parasitics of the frozen layout, with the nets that the change alters estimated again later
estimate_parasitics -placement
read_spef -corner slow $frozen/6_final_slow.spef
read_spef -corner fast $frozen/6_final_typ.spef
est::set_parasitics_src placement

# fill cells out, so that the new cell finds room
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}

# wires before the change, as a checksum of each net's shapes
source scripts/geometry.tcl
proc wire_signature {net} {
    set shapes [lsort [net_shapes $net]]
    return "[llength $shapes] [zlib crc32 $shapes]"
}

set wires_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set wires_before [$net getName] [wire_signature $net] }
}

global_route -start_incremental

# the gate cell and its enable
set gate [$block findInst u_regs.u_hold_gate.u_cell]
if {$gate eq "NULL"} { error "u_regs.u_hold_gate.u_cell not found" }
set gate_pin [$gate findITerm GATE]
set send_net [$gate_pin getNet]
lassign [$gate_pin getAvgXY] found gate_x gate_y
puts "hold gate enable: [$send_net getName] at [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] um"

# the register reset tree, from register_rst_n through its buffers
set root [$block findNet register_rst_n]
if {$root eq "NULL"} { error "register_rst_n not found" }
set tree [list $root]
set pending [list $root]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree [$output getNet]
                lappend pending [$output getNet]
            }
        }
    }
}

# The handshake's enable can rise at presetn once the flops below are reset, while the AND gate must already
# be closed by then, so its reset input takes the branch of the tree that reaches the first of them earliest,
# among those with a load to spare under the kit's fanout limit of 8 (run f6z7h's first layout put it on a
# branch with 8 loads, and sign-off read a fanout of 9).
proc reset_arrival {pin_name} {
    sta::find_timing
    set latest ""
    foreach vertex [[get_pins $pin_name] vertices] {
        set paths [$vertex path_iterator fall max]
        while {[$paths has_next]} {
            set arrival [expr {[[$paths next] arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
        $paths finish
    }
    if {$latest eq ""} { error "no arrival of the register reset at $pin_name" }
    return $latest
}

set branch ""
set branch_arrival ""
foreach pattern {u_regs.settings_request$* u_regs.dirty$* u_regs.u_settings_acknowledge_sync.second$*
    u_regs.u_configured_sync.second$*} {
    set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    if {[llength $flops] != 1} { error "$pattern matches [llength $flops] cells" }
    set flop [lindex $flops 0]
    set reset_pin [[$block findInst $flop] findITerm RESET_B]
    set net [$reset_pin getNet]
    if {$net ni $tree} { error "$flop is reset from [$net getName], outside the register reset tree" }
    set arrival [reset_arrival $flop/RESET_B]
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    puts [format "%s/RESET_B on %s: reset at %.3f ns, %d loads" $flop [$net getName] $arrival $loads]
    if {$loads >= 8} continue
    if {$branch eq "" || $arrival < $branch_arrival} {
        set branch $net
        set branch_arrival $arrival
    }
}
if {$branch eq ""} { error "every branch that resets the enable's flops has 8 loads" }
puts "register reset branch for the AND gate: [$branch getName] of [llength $tree] nets"

# the AND gate
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set and_cell [odb::dbInst_create $block $and_master u_regs.hold_load_cell]
set load_net [odb::dbNet_create $block u_regs.hold_load]
$gate_pin disconnect
[$and_cell findITerm A] connect $send_net
[$and_cell findITerm B] connect $branch
[$and_cell findITerm X] connect $load_net
$gate_pin connect $load_net
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
global_connect

# Every start cell is locked while the new one is legalized beside the gate.
$and_cell setLocation $gate_x $gate_y
$and_cell setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $and_cell && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
lassign [$and_cell getLocation] x y
puts "u_regs.hold_load_cell placed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
global_route -end_incremental -congestion_report_file $reports/5_3_feco_congestion.rpt

# timing of the new paths, on placement estimates of the altered nets
foreach net [list $send_net $branch $load_net] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}
sta::delays_invalid
report_checks -path_delay max -through [get_pins u_regs.hold_load_cell/X] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
report_checks -path_delay min -through [get_pins u_regs.hold_load_cell/X] -format full_clock_expanded -digits 3
report_stage 5_3_feco_placed
puts [format "u_regs.hold_load_cell/B: reset at %.3f ns" [reset_arrival u_regs.hold_load_cell/B]]

# routing of the three nets alone
# The router leaves a net without guides as it is, so every other net gives up its guides for the session.
set touched [list $send_net $branch $load_net]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $touched} { lappend others $net }
}
set held [hold_guides $others]
detailed_route \
    -output_drc $reports/5_3_feco_drc.rpt \
    -droute_end_iter 8 \
    -verbose 1
restore_guides $held

# port trunks
# Read back, the router drops the Metal4 run from each clock port's pin to its first via (dry run of this
# stage on f6's routed database: one shape fewer on clk and on pclk), as the ECO stage's last pass found.
# So the trunks from the ports lose their wires and are routed again alone, as in that pass.
set port_trunks {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [llength [$net getBTerms]] > 0} {
        lappend port_trunks $net
    }
}
if {[llength $port_trunks] == 0} { error "no trunk from a clock port found" }
foreach net $port_trunks {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $port_trunks} { lappend others $net }
}
set held [hold_guides $others]
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route \
    -output_drc $reports/5_3_feco_port_drc.rpt \
    -droute_end_iter 3 \
    -verbose 1
restore_guides $held
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set antennas [check_antennas -report_file $reports/5_3_feco_antennas.rpt]
puts "nets with antenna violations: $antennas"
if {$antennas > 0} { error "the ECO's nets break the antenna rule" }
if {![design_is_routed]} { error "design has unrouted nets" }

# wires after the change
foreach net $port_trunks {
    set name [$net getName]
    puts "port trunk $name: [expr {[dict get $wires_before $name] eq [wire_signature $net] ? {the same} : {other}}] shapes"
}
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $touched || $net in $port_trunks} continue
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
        lappend changed $name
    }
}
puts "nets routed: [join [lmap net $touched {$net getName}] { }]"
puts "other nets with changed wires: [llength $changed] ([join [lrange $changed 0 9] { }][expr {[llength $changed] > 10 ? { ...} : {}}])"
foreach name [lrange $changed 0 4] {
    puts "  $name: [dict get $wires_before $name] before, [wire_signature [$block findNet $name]] after"
}
if {[llength $changed] > 0} { error "the router changed wires of nets outside the ECO" }
report_design_area
save_stage 5_2_detail_route.odb
