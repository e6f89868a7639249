# usage: PATHS_SIDE=flat PATHS_CORNER=slow PATHS_DB=... PATHS_SPEF=... PATHS_OUT=... openroad -exit -no_init scripts/view_paths.tcl
#        PATHS_SIDE=model PATHS_LIB=... PATHS_CLOCKS=(the flat side's output) PATHS_OUT=... sta -no_init -exit scripts/view_paths.tcl

set side $::env(PATHS_SIDE)
set output_load 0.01
set groups {
    clk {
        inputs {smp_valid smp_i[*] smp_q[*] smp_chan[*] smp_last rpt_ready}
        outputs {smp_ready rpt_valid rpt_chan[*] rpt_timing[*] rpt_doppler[*] rpt_score[*] rpt_symbol[*]}
    }
    pclk {
        inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
        outputs {apb_prdata[*] apb_pready apb_pslverr}
    }
}

if {$side eq "flat"} {
    # flat layout with the sign-off corner's derates, exceptions and case analysis
    source flow/backend.tcl
    set ::clock_tree_built 1
    open_corner $::env(PATHS_CORNER) func $::env(PATHS_DB) $::env(PATHS_SPEF) -no_driving_cells

    # The view has no uncertainty and no port budget in it, so both are taken out here too.
    set_clock_uncertainty 0 [all_clocks]
    set clocks {}
    foreach clock [all_clocks] {
        dict set clocks [get_name $clock] [list [get_property $clock period] [get_full_name [get_property $clock sources]]]
    }

} elseif {$side eq "model"} {
    # the view alone, as a cell under a top that only wires its ports
    set lib $::env(PATHS_LIB)
    read_liberty $lib

    set ports {}
    set pin ""
    set channel [open $lib]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
            if {$pin ni {VDD VSS}} { dict set ports $pin $direction }
            set pin ""
        }
    }
    close $channel
    if {[dict size $ports] == 0} { error "$lib: no pins found" }

    set widths {}
    set directions {}
    dict for {name direction} $ports {
        if {![regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} { set bit -1 }
        dict set directions $name $direction
        if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} { dict set widths $name [expr {$bit + 1}] }
    }
    set top $::env(PATHS_OUT).v
    set channel [open $top w]
    puts $channel "module chirp_acq_view ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set width [dict get $widths $name]
        puts $channel [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
    }
    puts $channel "  chirp_acq u_block ([join [lmap name [dict keys $directions] { string cat . $name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top
    link_design chirp_acq_view

    # the flat side's clocks; the view's clock tree arcs give the latency inside the block
    set clocks {}
    set channel [open $::env(PATHS_CLOCKS)]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] ne "clock"} continue
        lassign $line - name period source
        create_clock -name $name -period $period [get_ports $source]
        dict set clocks $name [list $period $source]
    }
    close $channel
    if {[dict size $clocks] == 0} { error "no clock in $::env(PATHS_CLOCKS)" }
    set_propagated_clock [all_clocks]

} else {
    error "PATHS_SIDE must be flat or model, not $side"
}

# port delays at 0 from the clock port's edge
dict for {clock group} $groups {
    set inputs [get_ports [dict get $group inputs]]
    set outputs [get_ports [dict get $group outputs]]
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
}
set_load $output_load [all_outputs]

# slack of each port
# OpenROAD gives a slack of 0 at a port without paths, so a slack of 0 is looked up as a path.
proc port_slack {port direction delay} {
    set slack [get_property $port slack_$delay]
    if {[string is double -strict $slack] && $slack == 0} {
        set option [expr {$direction eq "inputs" ? "-from" : "-to"}]
        set paths [find_timing_paths $option $port -path_delay $delay]
        set slack [expr {$paths eq "" ? "untimed" : [get_property [lindex $paths 0] slack]}]
    }
    return $slack
}

set channel [open $::env(PATHS_OUT) w]
dict for {name clock} $clocks { puts $channel [list clock $name {*}$clock] }
set count 0
dict for {clock group} $groups {
    foreach direction {inputs outputs} {
        foreach port [get_ports [dict get $group $direction]] {
            puts $channel [list port [get_full_name $port] $clock $direction \
                [port_slack $port $direction max] [port_slack $port $direction min]]
            incr count
        }
    }
}
close $channel
puts "$side: $count ports timed, written to $::env(PATHS_OUT)"
