set step $::env(FINISH_STEP)
set ::clock_tree_built 1

if {$step eq "final"} {
    source flow/common.tcl
    source flow/backend.tcl
    set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_2_detail_route.odb"}]
    load_stage $input
    set block [ord::get_db_block]

    # plain fill cells only, since the kit's decap cells break M1.b
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect

    save_stage 6_final.odb
    write_sdc -no_timestamp $results/6_final.sdc
    write_abstract_lef -bloat_occupied_layers $results/$design.lef

    set fillers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} { dict set fillers [$master getName] 1 }
    }
    write_verilog -remove_cells [dict keys $fillers] $results/6_final.v

    # The routing blockages over the monitor keep-out would stream out as metal.
    foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
    write_def $results/6_final.def

    # parasitics
    # The kit's nominal pattern rules give the typical corner, and the slow and fast corners take its
    # capacitance 12% up and down. The kit's magic-derived rule files read about three times the
    # capacitance on this layout (run f2). Each factor applies to the extracted values.
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 typ
    extract_parasitics -ext_model_file $rules
    write_spef $results/6_final_typ.spef
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $results/6_final_slow.spef
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef $results/6_final_fast.spef

} elseif {$step eq "view"} {
    source flow/backend.tcl
    set corner $::env(VIEW_CORNER)
    set results $::env(FLOW_BUILD)/results
    open_corner $corner func $results/6_final.odb $results/6_final_$corner.spef -no_driving_cells

    # the views carry no source latency, which the top's own tree supplies
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name chirp_acq_$corner -cell_name chirp_acq $results/chirp_acq_$corner.lib

} else {
    error "FINISH_STEP must be final or view, not $step"
}
