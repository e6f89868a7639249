source flow/common.tcl
load_stage 3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
proc scan_flops_of {clock} {
    set found {}
    foreach cell [get_cells [all_registers -clock $clock -edge_triggered]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend found $inst }
    }
    return $found
}
set clk_flops [scan_flops_of clk]
set pclk_flops [scan_flops_of pclk]
foreach inst [concat $clk_flops $pclk_flops] {
    if {[info exists domain([$inst getName])]} { error "[$inst getName] is clocked by both clk and pclk" }
    set domain([$inst getName]) 1
}
set all_scan 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr all_scan }
}
if {$all_scan != [llength $clk_flops] + [llength $pclk_flops]} {
    error "[expr {$all_scan - [llength $clk_flops] - [llength $pclk_flops]}] scan flops are clocked by neither clk nor pclk"
}

# A flop whose output feeds only the D pin of one other flop of its domain is followed by that flop in its
# chain. Every synchronizer stage but the last is such a flop, so no chain ends on a first stage or splits
# a synchronizer.
proc follower {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        lappend loads $pin
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D"} { return "" }
    set next [$load getInst]
    if {[[$next getMaster] findMTerm SCD] eq "NULL" || $next eq $inst} { return "" }
    return $next
}

proc runs_of {flops} {
    foreach inst $flops { set member([$inst getName]) 1 }
    foreach inst $flops {
        set next([$inst getName]) [follower $inst]
        if {$next([$inst getName]) ne "" && ![info exists member([$next([$inst getName]) getName])]} {
            set next([$inst getName]) ""
        }
    }
    foreach inst $flops {
        if {$next([$inst getName]) ne ""} { set led([[set next([$inst getName])] getName]) 1 }
    }
    set runs {}
    set used {}
    foreach inst $flops {
        if {[info exists led([$inst getName])]} continue
        set run {}
        while {$inst ne "" && ![dict exists $used [$inst getName]]} {
            dict set used [$inst getName] 1
            lappend run $inst
            set inst $next([$inst getName])
        }
        lappend runs $run
    }
    foreach inst $flops {
        if {![dict exists $used [$inst getName]]} { error "[$inst getName] lies on a loop of single-load flops" }
    }
    return $runs
}

# Runs are ordered along a serpentine of horizontal strips, so that neighbors in a chain are neighbors
# on the die, and the order is cut into chains of equal length.
set strip_height 30.0
proc serpentine {runs} {
    set keyed {}
    foreach run $runs {
        lassign [[lindex $run 0] getLocation] x y
        set strip [expr {int($y / ($::strip_height * $::dbu))}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $run]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc cut_chains {runs count} {
    set total 0
    foreach run $runs { incr total [llength $run] }
    set chains {}
    set chain {}
    set done 0
    foreach run $runs {
        lappend chain {*}$run
        incr done [llength $run]
        if {[llength $chains] < $count - 1 && $done >= $total * ([llength $chains] + 1) / $count} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

set chains [cut_chains [serpentine [runs_of $clk_flops]] 7]
lappend chains [lindex [cut_chains [serpentine [runs_of $pclk_flops]] 1] 0]

# stitching
proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]
foreach inst [concat $clk_flops $pclk_flops] {
    [$inst findITerm SCE] connect $scan_enable
}

set report [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        puts $report "$index [$inst getName]"
    }

    # the RTL ties scan_out low, and the tie goes with its net
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && $tied ne $previous} {
        foreach pin [$tied getITerms] {
            set driver [$pin getInst]
            if {[llength [$tied getITerms]] == 1 && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
    }
    puts [format "chain %d: %d flops on %s" $index [llength $chain] [expr {$index < 7 ? "clk" : "pclk"}]]
    incr index
}
close $report

save_stage 3_2_scan_stitch.odb
