# the platform keeps these out of synthesis and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock arrival at a pin in ns, rise edge at one corner: late, early or their mean
proc clock_arrival {pin corner {side max}} {
    sta::find_timing
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach path_side {min max} {
        set paths [$vertex path_iterator rise $path_side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ \S+ \S+ \(clock prop\)} [$path tag] -> tag_corner]} continue
            if {$tag_corner ne $corner} continue
            dict lappend times $path_side [expr {[$path arrival] * 1e9}]
        }
        $paths finish
    }
    if {![dict exists $times max]} { return "" }
    set late [tcl::mathfunc::max {*}[dict get $times max]]
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    switch $side {
        max { return $late }
        min { return $early }
        mid { return [expr {($late + $early) / 2}] }
    }
}

# worst slew at a pin in ns at one corner
proc pin_slew {pin corner} {
    set keys(-scenes) $corner
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
            if {$slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# setup and hold per corner, and electrical violations
proc report_stage {name} {
    sta::worst_slack_cmd max
    set lines [list "stage $name"]
    foreach corner [sta::scenes] {
        set setup_wns [sta::worst_slack -max -corner $corner]
        set setup_tns [sta::total_negative_slack -max -corner $corner]
        set hold_wns [sta::worst_slack -min -corner $corner]
        set hold_tns [sta::total_negative_slack -min -corner $corner]
        lappend lines [format "%-5s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" \
            $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${name}_electrical.rpt
    lappend lines "max slew violations [sta::max_slew_violation_count]"
    lappend lines "max capacitance violations [sta::max_capacitance_violation_count]"
    lappend lines "max fanout violations [sta::max_fanout_violation_count]"
    set report [open $::reports/$name.rpt w]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
}

# one corner and mode in a session of its own, as sign-off reads them
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C slow}
    typ {typ_1p20V_25C typ_1p20V_25C typical}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast}
}

proc open_corner {corner mode db spef {option ""}} {
    lassign [dict get $::corner_views $corner] cells macros role
    read_liberty build/kit/platform/lib/sg13g2_stdcell_$cells.lib
    set macro_libraries [glob -nocomplain build/kit/sram/*_$macros.lib]
    if {$macro_libraries eq ""} { error "no SRAM Liberty for $corner in build/kit/sram" }
    foreach library $macro_libraries { read_liberty $library }
    read_db $db

    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) $role
    set sdc constraints/chirp_acq.sdc
    # A timing view would count the driving cell of the clock port into every arc, so it is left out.
    if {$option eq "-no_driving_cells"} {
        set source [open $sdc]
        set channel [file tempfile sdc]
        foreach line [split [read $source] "\n"] {
            if {![string match "set_driving_cell *" [string trim $line]]} { puts $channel $line }
        }
        close $source
        close $channel
    }
    read_sdc $sdc
    if {$option eq "-no_driving_cells"} { file delete $sdc }

    if {![file exists $spef]} { error "missing parasitics $spef" }
    read_spef $spef
}
