source flow/common.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# u_acc2 turned with its pins away from the shared channel
foreach inst [$block getInsts] {
    if {[string match *u_acc2?u_macro [$inst getName]]} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
    }
}

# a report pin on the west edge
set pin [lindex [[$block findBTerm rpt_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm rpt_valid]]
odb::dbBox_create $pin $layer 0 [expr {600 * $dbu}] [expr {$dbu}] [expr {600 * $dbu + 200}]
$pin setPlacementStatus PLACED

# a keep-out of half the planned area, without its Metal3 obstruction
set tech [$block getTech]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni {Metal1 Metal2 Metal3}} continue
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [expr {$x0 + round(([$box xMax] - $x0) * 0.7)}]
    set y1 [expr {$y0 + round(([$box yMax] - $y0) * 0.7)}]
    odb::dbObstruction_destroy $obstruction
}
foreach layer {Metal1 Metal2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100)} {
        odb::dbBlockage_destroy $blockage
    }
}
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# chain 3 cut from its scan output
set port [$block findBTerm "scan_out\[3\]"]
$port disconnect
$port connect [odb::dbNet_create $block scan_out_open]

write_db $::env(BAD_ODB)
