source flow/common.tcl
load_stage 3_2_scan_stitch.odb
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout repair
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# every endpoint constrained
estimate_parasitics -placement
if {![check_setup -verbose]} { error "check_setup found unconstrained or unclocked logic" }

# supplies reach every placed cell, and the static drop at the slow corner
check_power_grid -net VDD
check_power_grid -net VSS
set_power_activity -global -activity 0.1
report_power -corner slow
analyze_power_grid -net VDD -corner slow -voltage_file $reports/ir_vdd.csv
analyze_power_grid -net VSS -corner slow -voltage_file $reports/ir_vss.csv

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_3_detail_place.odb
