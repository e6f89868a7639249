source flow/common.tcl
source flow/backend.tcl

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
load_stage 4_1_cts.odb
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_stage 4_2_repair_before

# setup, then hold at both corners
# A hold margin of 0.05 ns covers the step from estimated to extracted parasitics.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_stage 4_2_repair
save_stage 4_2_repair.odb
