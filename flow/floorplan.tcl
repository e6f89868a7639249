source flow/common.tcl

read_physical_libraries
read_verilog $results/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# abc buffers go, and cells are counted without them
remove_buffers

set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "synthesized netlist: %d cells of %.0f um2 without buffers, macros %.0f um2" $cell_count $cell_area $macro_area]

# die and core
# The die is exactly 1.5 to 1. The margins are whole numbers of sites and rows, so that the cells' pins
# fall on the routing tracks, and the east margin takes what is left of a site.
# The outline is frozen with the RTL at 377 rows, the height at which the frozen netlist's cells and
# macros fill the core to 52%, with the keep-out counted in the core.
set margin_x 20.16
set margin_y 22.68
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

set rows 377
set die_height [expr {2 * $margin_y + $rows * $row_height}]
set die_width [expr {1.5 * $die_height}]
set sites [expr {int(($die_width - 2 * $margin_x) / $site_width)}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $sites * $site_width}]
set core_y1 [expr {$margin_y + $rows * $row_height}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl
set_layers_and_rc

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" $die_width $die_height \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# keep-out for the ring-oscillator and aging monitor
set keepout_side [expr {sqrt(0.06 * $die_width * $die_height)}]
set keepout_x0 [expr {round(($die_width / 3 - $keepout_side / 2) / $site_width) * $site_width}]
set keepout_x1 [expr {round(($die_width / 3 + $keepout_side / 2) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y0 + round(($die_height / 2 - $keepout_side / 2 - $core_y0) / $row_height) * $row_height}]
set keepout_y1 [expr {$core_y0 + round(($die_height / 2 + $keepout_side / 2 - $core_y0) / $row_height) * $row_height}]
set keepout [list [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]]
foreach layer {Metal1 Metal2 Metal3} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$keepout
}

# monitor access window
# The monitor reaches the chip's TopMetal2 through the block's Metal4, Metal5 and TopMetal1 near the
# keep-out's centre. The window is kept free of the block's Metal4 and Metal5 wires. Its west end holds one
# VDD and VSS pair of the TopMetal1 straps (flow/pdn.tcl, offset from the core's edge), where the monitor
# takes its supply, and its east part lies between two strap pairs, clear of TopMetal1, for the monitor's
# signal via stacks.
set strap_offset 13.6
set strap_pitch 75.6
set keepout_center_x [expr {($keepout_x0 + $keepout_x1) / 2}]
set keepout_center_y [expr {($keepout_y0 + $keepout_y1) / 2}]
set strap_x [expr {$core_x0 + $strap_offset + floor(($keepout_center_x - $core_x0 - $strap_offset) / $strap_pitch) * $strap_pitch}]
set window [list [dbu [expr {$strap_x - 4.0}]] [dbu [expr {$keepout_center_y - 10.0}]] \
    [dbu [expr {$strap_x + 56.0}]] [dbu [expr {$keepout_center_y + 10.0}]]]
foreach layer {Metal4 Metal5} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$window
}
puts [format "monitor access window %.2f %.2f %.2f %.2f" {*}[lmap value $window { um $value }]]

# The rails on the keep-out's north and south edges are cut by the Metal1 obstruction, so the placement
# blockage and the row cut reach one row further to leave no cell on them.
set keepout_rows_box [list [lindex $keepout 0] [dbu [expr {$keepout_y0 - $row_height}]] \
    [lindex $keepout 2] [dbu [expr {$keepout_y1 + $row_height}]]]
odb::dbBlockage_create $block {*}$keepout_rows_box
puts [format "keep-out %.2f x %.2f um at %.2f %.2f" [expr {$keepout_x1 - $keepout_x0}] [expr {$keepout_y1 - $keepout_y0}] \
    [expr {($keepout_x0 + $keepout_x1) / 2}] [expr {($keepout_y0 + $keepout_y1) / 2}]]

# macros
proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "expected one macro instance for $name, found [llength $found]" }
    return [lindex $found 0]
}

foreach name {u_raw0 u_raw1 u_bank0 u_bank1 u_acc0 u_acc1 u_acc2 u_acc3 u_cand} {
    set macro_inst($name) [find_macro $name]
    set width($name) [um [[$macro_inst($name) getMaster] getWidth]]
    set height($name) [um [[$macro_inst($name) getMaster] getHeight]]
}

# The accumulators form the east column in two facing pairs, each sharing a channel for the capture and
# drive flops of both macros. u_cand sits under u_acc2 at the column's west side, which leaves the east
# edge of the middle free for the report pins.
set accumulator_channel 140.0
set column_x [expr {$core_x1 - $width(u_acc0)}]
set position(u_acc0) [list $column_x [expr {$core_y1 - $height(u_acc0)}] R0]
set position(u_acc2) [list $column_x [expr {$core_y1 - $height(u_acc0) - $accumulator_channel - $height(u_acc2)}] MX]
set position(u_acc1) [list $column_x $core_y0 MX]
set position(u_acc3) [list $column_x [expr {$core_y0 + $height(u_acc1) + $accumulator_channel}] R0]
set macro_gap 10.08
set position(u_cand) [list $column_x [expr {[lindex $position(u_acc2) 1] - $macro_gap - $height(u_cand)}] R0]

# raw buffers in the west corners
set position(u_raw0) [list $core_x0 [expr {$core_y1 - $height(u_raw0)}] R0]
set position(u_raw1) [list $core_x0 $core_y0 MX]

# The banks sit north and south of the keep-out, as near its center as the raw buffers allow. The
# south pins must still fit between u_bank1 and u_acc1, which the pin placement checks.
set bank_x [expr {($keepout_x0 + $keepout_x1) / 2 - $width(u_bank0) / 2}]
set bank_x [expr {max($bank_x, $core_x0 + $width(u_raw0) + $macro_gap)}]
set bank_x [expr {round($bank_x / $site_width) * $site_width}]
set position(u_bank0) [list $bank_x [expr {$core_y1 - $height(u_bank0)}] R0]
set position(u_bank1) [list $bank_x $core_y0 MX]

foreach name [array names position] {
    lassign $position($name) x y orientation
    $macro_inst($name) setOrient $orientation
    $macro_inst($name) setLocation [dbu $x] [dbu $y]
}

# macro legality: inside the core, clear of each other and of the keep-out, on the manufacturing grid
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set names [lsort [array names macro_inst]]
foreach name $names {
    set box [$macro_inst($name) getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "$name is off the manufacturing grid" }
    if {[$box xMin] < [lindex $keepout 2] && [$box xMax] > [lindex $keepout 0] &&
        [$box yMin] < [lindex $keepout 3] && [$box yMax] > [lindex $keepout 1]} {
        error "$name overlaps the keep-out"
    }
    foreach other $names {
        if {$other eq $name} continue
        set next [$macro_inst($other) getBBox]
        if {[$box xMin] < [$next xMax] && [$box xMax] > [$next xMin] && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
            error "$name overlaps $other"
        }
    }
    $macro_inst($name) setPlacementStatus FIRM
    puts [format "%-8s %-30s %2s at %8.2f %8.2f" $name [[$macro_inst($name) getMaster] getName] [$macro_inst($name) getOrient] \
        [um [$box xMin]] [um [$box yMin]]]
}

# rows: none under the macros, in the narrow gaps between them or in the keep-out
cut_rows -halo_width_x 2.88 -halo_width_y 3.78 -row_min_width 30
set keepout_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $keepout_rows_box 1] && [$box yMax] <= [lindex $keepout_rows_box 3] &&
        [$box xMin] < [lindex $keepout 2] && [$box xMax] > [lindex $keepout 0]} {
        set name [$row getName]
        set orient [$row getOrient]
        set row_site [$row getSite]
        set step [$row getSpacing]
        set west_sites [expr {([lindex $keepout 0] - [$box xMin]) / $step}]
        set east_start [lindex $keepout 2]
        set east_sites [expr {([$box xMax] - $east_start) / $step}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $row_site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
        }
        incr keepout_rows
    }
}
puts "rows cut at the keep-out: $keepout_rows"

# The middle of the accumulator column holds u_cand's pins and the report pins. During global placement
# a partial blockage keeps it near 30%, which leaves room below 40% for repair and the clock tree.
set middle [odb::dbBlockage_create $block [dbu $column_x] [dbu [expr {[lindex $position(u_acc3) 1] + $height(u_acc3)}]] \
    [dbu $core_x1] [dbu [lindex $position(u_acc2) 1]]]
$middle setMaxDensity 65

# pins from the committed pin order: south from west to east, west and east from south to north
set pin_order [open flow/pin_order.cfg r]
set edge ""
foreach line [split [read $pin_order] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^#([NSEW])$} $line -> edge]} continue
    if {$edge eq ""} { error "pin_order.cfg: pattern $line before any edge" }
    set matched {}
    foreach port [$block getBTerms] {
        if {[regexp "^(?:$line)\$" [$port getName]]} { lappend matched [$port getName] }
    }
    if {![llength $matched]} { error "pin_order.cfg: $line matches no port" }
    foreach name [lsort -dictionary $matched] {
        if {[info exists pin_edge($name)]} { error "pin_order.cfg: $name is listed twice" }
        set pin_edge($name) $edge
        lappend edge_pins($edge) $name
    }
}
close $pin_order
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![info exists pin_edge([$port getName])]} { error "pin_order.cfg: [$port getName] has no edge" }
}

# West pins sit between the raw buffers, east pins beside the middle of the accumulator column, south pins
# in the gap between u_bank1 and u_acc1.
# The clock pins start the clock trunks, which run on Metal4 and Metal5, so they are drawn on Metal4.
set trunk_pins {clk pclk}
proc place_edge {edge layer center pitch track} {
    global edge_pins die_width die_height trunk_pins
    set count [llength $edge_pins($edge)]
    set first [expr {round(($center - ($count - 1) * $pitch / 2) / $track) * $track}]
    set index 0
    foreach name $edge_pins($edge) {
        set along [expr {$first + $index * $pitch}]
        set pin_layer [expr {$name in $trunk_pins && $edge in {S N} ? "Metal4" : $layer}]
        switch $edge {
            W { place_pin -pin_name $name -layer $pin_layer -location [list 0 $along] -pin_size {0.8 0.2} -force_to_die_boundary }
            E { place_pin -pin_name $name -layer $pin_layer -location [list $die_width $along] -pin_size {0.8 0.2} -force_to_die_boundary }
            S { place_pin -pin_name $name -layer $pin_layer -location [list $along 0] -pin_size {0.2 0.8} -force_to_die_boundary }
            N { place_pin -pin_name $name -layer $pin_layer -location [list $along $die_height] -pin_size {0.2 0.8} -force_to_die_boundary }
        }
        incr index
    }
    return [list $first [expr {$first + ($count - 1) * $pitch}]]
}

set west_low [expr {$core_y0 + $height(u_raw1)}]
set west_high [expr {$core_y1 - $height(u_raw0)}]
lassign [place_edge W Metal3 [expr {($west_low + $west_high) / 2}] 3.36 0.42] low high
if {$low < $west_low || $high > $west_high} { error "west pins run past the raw buffers" }

set middle_low [expr {[lindex $position(u_acc3) 1] + $height(u_acc3)}]
set middle_high [lindex $position(u_acc2) 1]
lassign [place_edge E Metal3 [expr {($middle_low + $middle_high) / 2}] 3.36 0.42] low high
if {$low < $middle_low || $high > $middle_high} { error "east pins run past the middle of the accumulator column" }

set south_pin_pitch 0.96
set south_pins_clearance 20.0
set gap_low [expr {$bank_x + $width(u_bank1)}]
set gap_high $column_x
lassign [place_edge S Metal2 [expr {($gap_low + $gap_high) / 2}] $south_pin_pitch 0.48] low high
if {$low < $gap_low + $south_pins_clearance || $high > $gap_high - $south_pins_clearance} {
    error [format "south pins need %.1f um between u_bank1 and u_acc1, the gap is %.1f um" \
        [expr {$high - $low + 2 * $south_pins_clearance}] [expr {$gap_high - $gap_low}]]
}

# one tie cell beside every tied pin, most of them on the macros' byte mask and BIST inputs
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

report_design_area
save_stage 2_1_floorplan.odb
