source flow/common.tcl
load_stage 2_3_pdn.odb

# Placement is wirelength and routability driven. Timing-driven placement reruns the resizer on a netlist
# whose scan pins are still open, and the chains change the picture right after.
set_placement_padding -global -left 1 -right 1
global_placement -density 0.62 -routability_driven -pad_left 1 -pad_right 1

# The partial blockage over the middle of the accumulator column guides global placement only. The
# detailed placer takes it for a hard blockage and cannot legalize the report port buffers (DPL-0036).
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

report_design_area
save_stage 3_1_global_place.odb
