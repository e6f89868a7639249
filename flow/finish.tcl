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
    set view $results/chirp_acq_$corner.lib
    write_timing_model -library_name chirp_acq_$corner -cell_name chirp_acq $view.model

    # write_timing_model leaves out set_timing_derate, so its arcs lack the OCV and aging derates. Each arc
    # of a stream or APB port is timed again here with them, from a clock edge at the clock port, and its
    # values are replaced. The reset ports keep the tool's arcs, since their bounds ignore clock latency.
    set channel [open $view.model]
    set model [split [read $channel] "\n"]
    close $channel
    set arcs {}
    set loads {}
    foreach line $model {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
        if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} { dict set arcs $pin $type $related }
        if {$loads eq ""} { regexp {^\s*index_1\("([^"]+)"\)} $line -> loads }
    }
    set loads [split [string map {" " ""} $loads] ","]

    set clock_of {}
    foreach clock [all_clocks] { dict set clock_of [get_full_name [get_property $clock sources]] $clock }
    set_clock_uncertainty 0 [all_clocks]
    set asynchronous {rst_n presetn}
    set ports {}
    dict for {pin types} $arcs {
        if {$pin in $asynchronous} continue
        dict for {type related} $types {
            if {$type ni {setup_rising hold_rising rising_edge}} continue
            set port [get_ports $pin]
            if {$type eq "rising_edge"} {
                unset_output_delay $port
                set_output_delay 0 -clock [dict get $clock_of $related] $port
            } else {
                unset_input_delay $port
                set_input_delay 0 -clock [dict get $clock_of $related] $port
            }
            dict set ports $pin [list [get_property [dict get $clock_of $related] period] $port]
        }
    }

    # OpenROAD reads an unconstrained port as infinite slack or as 0, and neither may enter the view.
    proc port_slack {port property} {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6 || $slack == 0} {
            error "[get_full_name $port]: $property is $slack"
        }
        return $slack
    }

    # setup and hold of the inputs, with the clock at 0 at the port
    set values {}
    dict for {pin entry} $ports {
        lassign $entry period port
        if {[get_property $port direction] ne "input"} continue
        foreach edge {rise fall} {
            dict set values $pin setup_rising ${edge}_constraint [expr {$period - [port_slack $port slack_max_$edge]}]
            dict set values $pin hold_rising ${edge}_constraint [expr {-[port_slack $port slack_min_$edge]}]
        }
    }

    # clock to output at each load of the table
    # The slow view takes the late arrival for setup at the top, and the fast view the early one for hold.
    set side [expr {$corner eq "fast" ? "min" : "max"}]
    set tables {}
    foreach load $loads {
        set_load $load [all_outputs]
        dict for {pin entry} $ports {
            lassign $entry period port
            if {[get_property $port direction] ne "output"} continue
            foreach edge {rise fall} {
                set slack [port_slack $port slack_${side}_$edge]
                dict lappend tables [list $pin $edge] [expr {$side eq "max" ? $period - $slack : $slack}]
            }
        }
    }
    dict for {key table} $tables {
        lassign $key pin edge
        dict set values $pin rising_edge cell_$edge $table
    }

    # clock latency inside the block, early and late
    foreach clock [all_clocks] {
        set source [get_full_name [get_property $clock sources]]
        foreach edge {rise fall} edge_time [lmap time [$clock waveform] { sta::time_sta_ui $time }] {
            set early {}
            set late {}
            foreach pin [all_registers -clock_pins -clock $clock] {
                lappend early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
                lappend late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
            }
            dict set values $source min_clock_tree_path cell_$edge [tcl::mathfunc::min {*}$early]
            dict set values $source max_clock_tree_path cell_$edge [tcl::mathfunc::max {*}$late]
        }
    }

    # view with the derated values and the transition limits
    # write_timing_model gives the pins no limit. The SDC's limits go on every signal pin, so that the top
    # is held to them at the block's pins as well.
    set data_transition 0.8
    set clock_transition 0.4
    set channel [open $view w]
    set pin ""
    set type ""
    set group ""
    set unlimited 0
    set replaced 0
    foreach line $model {
        if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
            set line "${indent}comment : \"generated by flow/finish.tcl (FINISH_STEP=view) from write_timing_model, derated\";"
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
            set unlimited [expr {$pin ni {VDD VSS}}]
        }
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        regexp {^\s*(\w+)\((?:scalar|template_\d+)\)\s*\{} $line -> group
        if {[regexp {^(\s*)values\("} $line -> indent] && [dict exists $values $pin $type $group]} {
            set numbers [lmap value [dict get $values $pin $type $group] { format %.5f $value }]
            set line "${indent}values(\"[join $numbers ,]\");"
            incr replaced
        }
        puts $channel $line
        if {$unlimited && [regexp {^(\s*)direction\s*:} $line -> indent]} {
            set limit [expr {[dict exists $clock_of $pin] ? $clock_transition : $data_transition}]
            puts $channel "${indent}max_transition : $limit;"
            set unlimited 0
        }
    }
    close $channel
    file delete $view.model
    puts "[file tail $view]: $replaced tables derated, [dict size $ports] ports and [llength [all_clocks]] clocks"

} else {
    error "FINISH_STEP must be final or view, not $step"
}
