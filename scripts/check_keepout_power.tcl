foreach name {CHECK_ODB CHECK_POWER} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# area in um2 that two boxes {x0 y0 x1 y1} share
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$width <= 0 || $height <= 0} { return 0.0 }
    return [expr {[um $width] * [um $height]}]
}

proc box {rect} { return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }

set core [box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# keep-out
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
    lappend blockages [box [$blockage getBBox]]
}
set obstructions {}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$obstruction getInstance] ne "NULL" || [$shape getTechLayer] eq "NULL"} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer in {Metal1 Metal2 Metal3}} { lappend obstructions [list $layer [box $shape]] }
}
set covering {}
foreach candidate $blockages {
    set layers {}
    foreach obstruction $obstructions {
        lassign $obstruction layer shape
        if {[overlap $candidate $shape] > 0} { lappend layers $layer }
    }
    if {[llength $layers]} { lappend covering [list $candidate [lsort -unique $layers]] }
}
if {[llength $blockages] == 1} {
    set keepout [lindex $blockages 0]
    set keepout_layers [expr {[llength $covering] ? [lindex $covering 0 1] : {}}]
} elseif {[llength $covering] == 1} {
    lassign [lindex $covering 0] keepout keepout_layers
} else {
    error "keep-out not found: [llength $blockages] hard placement blockages, [llength $covering] of them over\
        Metal1 to Metal3 obstructions"
}
lassign $keepout x0 y0 x1 y1
set keepout [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
lassign $keepout x0 y0 x1 y1
set keepout_area [overlap $keepout $core]
if {$keepout_area <= 0} { error "keep-out placement blockage lies outside the core" }
puts [format "keep-out: placement blockage %.2f x %.2f um at %.2f %.2f, obstructions on %s" [um [expr {$x1 - $x0}]] \
    [um [expr {$y1 - $y0}]] [um $x0] [um $y0] [expr {[llength $keepout_layers] ? [join $keepout_layers] : "no layer"}]]

# Heat spreads sideways through the substrate over a few hundred micrometres, so the ring is half the
# keep-out's side wide (about 220 um here) and holds the logic whose heat reaches the monitor.
set ring_width [expr {round(sqrt([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]) / 2 * $dbu)}]
set outer [list [expr {max($x0 - $ring_width, $core_x0)}] [expr {max($y0 - $ring_width, $core_y0)}] \
    [expr {min($x1 + $ring_width, $core_x1)}] [expr {min($y1 + $ring_width, $core_y1)}]]

# macros
set macros {}
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [box [$inst getBBox]]
        dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
}

# Macros and the keep-out never overlap (the floorplan stops on it), so their areas are taken off one by one.
proc free_area {region} {
    set area [expr {[overlap $region $::core] - [overlap $region $::keepout]}]
    foreach macro $::macros { set area [expr {$area - [overlap $region $macro]}] }
    return $area
}

set core_free [free_area $core]
set ring_area [free_area $outer]
set rest_area [expr {$core_free - $ring_area}]

# power table
set table [open $::env(CHECK_POWER) r]
set lines [split [read $table] "\n"]
close $table
if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
set header [split [lindex $lines 0] "\t"]
foreach column {instance cell internal_w switching_w leakage_w total_w} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} { error "$::env(CHECK_POWER): no column $column in the header" }
}
set power {}
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line "\t"]
    set ok [expr {[llength $fields] == [llength $header]}]
    foreach column {internal_w switching_w leakage_w total_w} {
        if {$ok && ![string is double -strict [lindex $fields $index($column)]]} { set ok 0 }
    }
    if {!$ok} { error "$::env(CHECK_POWER) line $line_number: cannot parse '$line'" }
    set name [lindex $fields $index(instance)]
    if {[dict exists $power $name]} { error "$::env(CHECK_POWER) line $line_number: $name is listed twice" }
    dict set power $name [list [lindex $fields $index(cell)] [lindex $fields $index(total_w)]]
}
if {![dict size $power]} { error "$::env(CHECK_POWER): no instance in the table" }

# tiles for the rank
set tile_side [um $ring_width]
set columns [expr {max(1, round([um [expr {$core_x1 - $core_x0}]] / $tile_side))}]
set rows [expr {max(1, round([um [expr {$core_y1 - $core_y0}]] / $tile_side))}]
set tile_width [expr {double($core_x1 - $core_x0) / $columns}]
set tile_height [expr {double($core_y1 - $core_y0) / $rows}]
set tile_power {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} { dict set tile_power "$column $row" 0.0 }
}
# The sign-off power run writes names without the escapes that the database keeps before brackets.
set missing {}
set wrong_cell {}
set found {}
set ring_power 0.0
set rest_power 0.0
set ring_cells 0
set rest_cells 0
lassign $outer ox0 oy0 ox1 oy1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set physical [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
    if {![dict exists $power $name]} {
        if {!$physical} { lappend missing $name }
        continue
    }
    dict set found $name 1
    lassign [dict get $power $name] cell total
    if {$cell ne [$master getName]} { lappend wrong_cell "$name is $cell in the table, [$master getName] in the database" }
    lassign [box [$inst getBBox]] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2.0}]
    set y [expr {($cy0 + $cy1) / 2.0}]
    set counted [expr {!$physical}]
    if {$x >= $ox0 && $x < $ox1 && $y >= $oy0 && $y < $oy1} {
        set ring_power [expr {$ring_power + $total}]
        incr ring_cells $counted
    } else {
        set rest_power [expr {$rest_power + $total}]
        incr rest_cells $counted
    }
    set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $tile_width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - $core_y0) / $tile_height)))}]
    dict set tile_power "$column $row" [expr {[dict get $tile_power "$column $row"] + $total}]
}

# both ways between table and database
set unknown {}
dict for {name entry} $power {
    if {![dict exists $found $name] && ![dict exists $macro_names $name]} { lappend unknown $name }
}
if {[llength $missing]} { error "[llength $missing] standard cells not in the power table: [lrange $missing 0 4]" }
if {[llength $unknown]} { error "[llength $unknown] instances of the power table not in the database: [lrange $unknown 0 4]" }
if {[llength $wrong_cell]} { error "[llength $wrong_cell] cells differ between table and database: [lindex $wrong_cell 0]" }
if {$ring_area <= 0 || $rest_area <= 0} { error [format "no free area: ring %.0f um2, rest %.0f um2" $ring_area $rest_area] }
if {$rest_power <= 0} { error "the power table gives the rest of the core no power" }

# densities
set ring_density [expr {$ring_power / $ring_area}]
set rest_density [expr {$rest_power / $rest_area}]
set ratio [expr {$ring_density / $rest_density}]
puts [format "power table: %d instances, %d macros left out" [dict size $power] [dict size $macro_names]]
puts [format "ring %.1f um wide: %d cells, %.4e W over %.0f um2, %.4e W/um2" [um $ring_width] $ring_cells $ring_power \
    $ring_area $ring_density]
puts [format "rest of the core: %d cells, %.4e W over %.0f um2, %.4e W/um2" $rest_cells $rest_power $rest_area $rest_density]
puts [format "ratio ring to rest: %.3f" $ratio]

# Tiles with less than a quarter of their area free are not ranked, as a few cells in a sliver between macros
# would give them any density.
puts [format "density of %d x %d tiles of %.1f x %.1f um in nW/um2, north row first, - for tiles under a quarter free:" \
    $columns $rows [um $tile_width] [um $tile_height]]
set densities {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set text {}
    for {set column 0} {$column < $columns} {incr column} {
        set tile [list [expr {round($core_x0 + $column * $tile_width)}] [expr {round($core_y0 + $row * $tile_height)}] \
            [expr {round($core_x0 + ($column + 1) * $tile_width)}] [expr {round($core_y0 + ($row + 1) * $tile_height)}]]
        set area [free_area $tile]
        if {$area < [um $tile_width] * [um $tile_height] / 4} {
            append text [format "%8s" -]
            continue
        }
        set density [expr {[dict get $tile_power "$column $row"] / $area}]
        lappend densities $density
        append text [format "%8.1f" [expr {$density * 1e9}]]
    }
    puts $text
}
if {![llength $densities]} { error "no tile has a quarter of its area free" }
set below 0
foreach density $densities { if {$density < $ring_density} { incr below } }
puts [format "ring at percentile %.0f of %d ranked tiles" [expr {100.0 * $below / [llength $densities]}] [llength $densities]]

if {$ring_density >= $rest_density} {
    puts [format "PASS keepout_power: ring %.4e W/um2 is at least the rest's %.4e W/um2" $ring_density $rest_density]
    puts "1 passed, 0 failed"
} else {
    puts [format "FAIL keepout_power: ring %.4e W/um2 is below the rest's %.4e W/um2" $ring_density $rest_density]
    puts "0 passed, 1 failed"
    exit 1
}
