source flow/common.tcl
load_stage 3_3_detail_place.odb
estimate_parasitics -placement

# slow corner with the aging derate, uncertainty, scan flops and clock gates in
report_tns -max
report_worst_slack -max
report_worst_slack -min

# worst endpoints, overall and for each unit
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format summary
foreach unit {u_input u_fft u_combine u_peak u_pair u_seq u_regs} {
    puts "\nworst path into $unit"
    report_checks -path_delay max -corner slow -to [get_cells $unit.*] -format summary
}

puts "\nworst path between registers"
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3

# read path of every macro
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    puts "\nread path of $name"
    report_checks -path_delay max -corner slow -through [get_pins $name/A_DOUT*] -format full_clock_expanded -digits 3
}

puts "\nclock gate enables"
report_checks -path_delay max -corner slow -to [get_pins -hierarchical */GATE] -group_path_count 5 -format summary

report_check_types -max_slew -max_capacitance -max_fanout
