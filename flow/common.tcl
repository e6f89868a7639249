set design chirp_acq
set build [file normalize $::env(FLOW_BUILD)]
set results $build/results
set reports $build/reports
file mkdir $results $reports

set kit [file normalize build/kit]
set platform $kit/platform
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc_file [file normalize constraints/chirp_acq.sdc]

# runs repeat exactly at a fixed thread count
set_thread_count 8

# the SDC's mode and corner role in the flow
set ::env(FLOW_MODE) flow
set ::env(FLOW_ROLE) slow

# macros named in design.json
set json [open design.json r]
regexp {"macros"\s*:\s*\[([^\]]*)\]} [read $json] -> macro_list
close $json
set macros [regsub -all {[",]} $macro_list " "]

# corners: setup at slow, hold at fast
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sram/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sram/${macro}_fast_1p32V_m55C.lib
}

# signals route on Metal2 to Metal5, Metal1 only inside cells
set min_routing_layer Metal2
set max_routing_layer Metal5

proc read_physical_libraries {} {
    global platform sram_dir macros
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_dir/lef/$macro.lef
    }
}

# A constraint that matches nothing only warns in OpenSTA. Reading the SDC stops at the first warning instead.
proc read_constraints {} {
    global sdc_file
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        ::sta::sta_warn_plain $id $message
        error "SDC warning STA-$id: $message"
    }
    set failed [catch {read_sdc $sdc_file} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} { error "reading $sdc_file failed: $message" }
}

proc set_layers_and_rc {} {
    global platform min_routing_layer max_routing_layer
    source $platform/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

proc load_stage {odb} {
    global results
    read_db $results/$odb
    read_constraints
    set_layers_and_rc
}

proc save_stage {odb} {
    global results
    write_db $results/$odb
}
