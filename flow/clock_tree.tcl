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

# late branches
# Branches that serve the cells west of the monitor keep-out end on its edge, gated subtrees are
# balanced only coarsely, and trunks that must go round a macro are longer than the tree builder
# assumed. Each clock gate whose sinks' range is off its clock's mean, and each leaf that lags the
# mean by more than the margin, is fed again from the net of its own buffer tree that brings it closest.
set late_margin 0.12
set wire_delay 0.0005

proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { lappend sinks $iterm }
    }
    return $sinks
}

proc latest_arrival {iterms} {
    set latest 0.0
    foreach iterm $iterms { set latest [expr {max($latest, [clock_arrival [sta_pin $iterm] slow])}] }
    return $latest
}

# the buffer tree above a leaf, up to the clock gate or port that starts it
proc tree_top {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
        set input [[$driver getInst] findITerm A]
        if {[$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
}

proc mid_range {iterms} {
    set arrivals [lmap iterm $iterms { clock_arrival [sta_pin $iterm] slow }]
    return [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2}]
}

# the net of the input's own buffer tree whose arrival near the cell, with the wire to it, brings the
# sinks' arrival closest to the mean of every register
proc earlier_feed {input sinks measure} {
    global wire_delay
    set register_mean [clock_mean $sinks]
    set feed [$input getNet]
    lassign [[$input getInst] getLocation] x y
    set now [$measure $sinks]
    set stage [expr {$now - [clock_arrival [sta_pin $input] slow]}]
    set best [list $feed [expr {$now - $register_mean}]]
    foreach candidate [buffer_tree [tree_top $feed]] {
        if {$candidate eq $feed || [drives_sinks $candidate]} continue
        if {[driver_of $candidate] ne "NULL" && [[driver_of $candidate] getInst] eq [$input getInst]} continue
        set distance ""
        set arrival ""
        foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] eq [$input getInst]} continue
            set box [$iterm getBBox]
            set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$distance eq "" || $gap < $distance} {
                set distance $gap
                set arrival [clock_arrival [sta_pin $iterm] slow]
            }
        }
        if {$arrival eq ""} continue
        set lag [expr {$arrival + $wire_delay * [ord::dbu_to_microns $distance] + $stage - $register_mean}]
        if {abs($lag) < abs([lindex $best 1])} { set best [list $candidate $lag] }
    }
    return [list [lindex $best 0] [expr {$now - $register_mean}]]
}

# a move that leaves its sinks no closer to the mean is undone
proc move_feeds {moves measure refresh} {
    $refresh
    set kept 0
    foreach move $moves {
        lassign $move name input feed sinks before
        set after [expr {[$measure $sinks] - [clock_mean $sinks]}]
        if {abs($after) >= abs($before)} {
            $input disconnect
            $input connect $feed
            set after $before
        } else {
            incr kept
        }
        puts [format "%s: %.3f ns after the mean, then %.3f" $name $before $after]
    }
    $refresh
    return $kept
}

# each clock's own mean, over its registers
proc measure_clock_means {} {
    set ::clock_means {}
    set ::sink_clock {}
    foreach clock {clk pclk} {
        set pins [lmap pin [all_registers -clock_pins -clock $clock] { sta::sta_to_db_pin $pin }]
        dict set ::clock_means $clock [mean_arrival $pins slow]
        foreach iterm $pins { dict set ::sink_clock $iterm $clock }
    }
}

proc clock_mean {sinks} { dict get $::clock_means [dict get $::sink_clock [lindex $sinks 0]] }

# Each move is predicted from arrivals before any is made, and checked once all are made.
proc balance_clock_tree {refresh} {
    global late_margin
    measure_clock_means

    # gated branches first, by the middle of their sinks' range
    set moves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} continue
        set output [output_of $inst]
        if {$output eq "NULL"} continue
        set sinks {}
        foreach net [buffer_tree $output] { lappend sinks {*}[leaf_sinks $net] }
        if {$sinks eq ""} continue
        set input [$inst findITerm CLK]
        lassign [earlier_feed $input $sinks mid_range] choice before
        if {abs($before) <= $late_margin || $choice eq [$input getNet]} continue
        lappend moves [list "gate [$inst getName]" $input [$input getNet] $sinks $before]
        $input disconnect
        $input connect $choice
    }
    puts "gated branches fed again: [move_feeds $moves mid_range $refresh] of [llength $moves]"

    # then leaves, by their latest sink
    set moves {}
    foreach net [sta::find_all_clk_nets] {
        set sinks [leaf_sinks $net]
        if {$sinks eq ""} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
        if {[latest_arrival $sinks] <= [clock_mean $sinks] + $late_margin} continue
        set input [[$driver getInst] findITerm A]
        lassign [earlier_feed $input $sinks latest_arrival] choice before
        if {$choice eq [$input getNet]} continue
        lappend moves [list "leaf [$net getName]" $input [$input getNet] $sinks $before]
        $input disconnect
        $input connect $choice
    }
    set refed [move_feeds $moves latest_arrival $refresh]
    puts "late leaves fed again: $refed of [llength $moves]"
    remove_idle_buffers
    $refresh
    return $refed
}

# A buffer whose branch was fed elsewhere can be left driving nothing, and so can the one above it.
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set idle {}
        foreach net [sta::find_all_clk_nets] {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [$net getBTerms]] > 0} continue
            if {[llength [$net getITerms]] == 1} { lappend idle [list [$driver getInst] $net] }
        }
        if {$idle eq ""} break
        foreach entry $idle {
            lassign $entry inst net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "idle clock buffers removed: $removed"
}

proc refresh_placement {} { estimate_parasitics -placement }

# Global routes of the nets that the moves changed are made again before the parasitics.
proc refresh_global_route {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
