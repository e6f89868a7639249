source flow/common.tcl
load_stage 2_1_floorplan.odb

# scan_replace crashes on this kit once the power grid exists, so flops are swapped before it
scan_replace

set plain 0
set scan 0
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[string match sg13g2_sdf* $cell]} {
        incr scan
    } elseif {[string match sg13g2_df* $cell]} {
        incr plain
    }
}
puts "scan flops $scan, plain flops $plain"
if {$plain} { error "$plain flops have no scan equivalent" }

report_design_area
save_stage 2_2_scan_replace.odb
