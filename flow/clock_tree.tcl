# cell classes
set register_masters {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} { dict set register_masters [$master getName] [[$iterm getMTerm] getName] }
}
set buffer_masters {}
foreach cell [get_lib_cells *] {
    if {[$cell is_buffer]} { dict set buffer_masters [get_name $cell] 1 }
}

proc is_register {inst} { dict exists $::register_masters [[$inst getMaster] getName] }
proc is_buffer {inst} { dict exists $::buffer_masters [[$inst getMaster] getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# nets that carry a clock net's own signal, through buffers only
proc buffer_tree {net} {
    set tree [list $net]
    for {set i 0} {$i < [llength $tree]} {incr i} {
        foreach iterm [[lindex $tree $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst] && [output_of $inst] ne "NULL"} {
                lappend tree [output_of $inst]
            }
        }
    }
    return $tree
}

proc is_sink {inst} { expr {[is_register $inst] || [[$inst getMaster] isBlock]} }

proc drives_sinks {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_sink [$iterm getInst]]} { return 1 }
    }
    return 0
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_arrival {iterms corner} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [clock_arrival [sta_pin $iterm] $corner]}] }
    return [expr {$sum / [llength $iterms]}]
}
