set corner $::env(CHECK_CORNER)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
switch $corner {
    slow { lassign {slow_1p08V_125C slow_1p08V_125C slow} cells macros role }
    typ { lassign {typ_1p20V_25C typ_1p20V_25C typical} cells macros role }
    fast { lassign {fast_1p32V_m40C fast_1p32V_m55C fast} cells macros role }
    default { error "unknown corner $corner" }
}

read_liberty build/kit/platform/lib/sg13g2_stdcell_$cells.lib
set macro_libraries [glob -nocomplain build/kit/sram/*_$macros.lib]
if {$macro_libraries eq ""} { error "no SRAM Liberty for $corner in build/kit/sram" }
foreach library $macro_libraries { read_liberty $library }
read_db $::env(CHECK_DB)

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc constraints/chirp_acq.sdc

# every net must carry extracted parasitics, or wire delays would read as zero
if {[info exists geometry_only]} return
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} { error "missing parasitics $spef" }
read_spef $spef
set channel [file tempfile annotation_file]
close $channel
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [split [read $channel] "\n"]
close $channel
file delete $annotation_file

# A driver whose net has no load is left out of the parasitics, which is right.
proc load_count {name} {
    set block [ord::get_db_block]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[$block findBTerm $name] ne "NULL"} {
        set net [[$block findBTerm $name] getNet]
    } else {
        error "unannotated driver $name not found"
    }
    if {$net eq "NULL"} { return 0 }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    return $loads
}
set counted {}
set kind ""
foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        dict set counted $kind 0
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
        if {[load_count $name] > 0} {
            puts "no parasitics for $name"
            dict incr counted $kind
        }
    } elseif {[string trim $line] ne ""} {
        error "parasitic annotation report not understood: $line"
    }
}
foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counted $kind]} { error "parasitic annotation report has no count of $kind drivers" }
    if {[dict get $counted $kind] > 0} { error "[dict get $counted $kind] $kind drivers with loads in $spef" }
}
sta::worst_slack_cmd max

# late arrival of a clock's rising source edge at a pin, in ns
proc clock_arrival {pin clock} {
    set arrival ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) (\S+) \(clock prop\)} [$path tag] -> tag_clock source_edge]} continue
                if {$tag_clock ne $clock || $source_edge ne "^"} continue
                set time [expr {[$path arrival] * 1e9}]
                if {$arrival eq "" || $time > $arrival} { set arrival $time }
            }
            $paths finish
        }
    }
    return $arrival
}
