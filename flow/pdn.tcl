source flow/common.tcl
load_stage 2_2_scan_replace.odb

# supply nets, the SRAM array and periphery supplies included
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails feed the cells and join the TopMetal1 straps, which are the block's supply pins, through
# stacked vias. Metal5 runs parallel to the rails and is kept for signals outside the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 straps cross them and reach the
# TopMetal1 straps. VDD! covers only the 38.8 um of periphery next to the signal pins, so the VDD pitch
# stays well under that.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -spacing 1.2 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, and each net in one piece
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} { error "$unconnected supply pins are unconnected" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_3_pdn.odb
