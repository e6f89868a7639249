source scripts/geometry.tcl
read_db $::env(JOG_DB)
set out $::env(JOG_OUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the first trunk net, by name, with a via stack from a pin up to Metal4
proc stack_point {net} {
    set points {}
    foreach shape [net_shapes $net] {
        if {[lindex $shape 0] ne "via"} continue
        lassign $shape - name x y
        dict lappend points "$x $y" $name
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        dict for {point vias} $points {
            lassign $point x y
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            if {[lsearch -glob $vias Via1*] >= 0 && [lsearch -glob $vias Via2*] >= 0 && [lsearch -glob $vias Via3*] >= 0} {
                return [list $x $y [lindex $vias [lsearch -glob $vias Via2*]] [lindex $vias [lsearch -glob $vias Via3*]]]
            }
        }
    }
    return ""
}
set trunk ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
    set found [stack_point $net]
    if {$found ne ""} {
        set trunk $net
        break
    }
}
if {$trunk eq ""} { error "no trunk net with a via stack on a pin" }
lassign $found x y via2 via3

# a second stack, 1 um north of the first, reached by a Metal2 jog
set micron [ord::microns_to_dbu 1.0]
set encoder [odb::new_dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + $micron}]
$encoder addTechVia [$tech findVia $via2]
$encoder addTechVia [$tech findVia $via3]
$encoder end
write_db $out/clock_trunk_jog.odb

set half [expr {[[$tech findLayer Metal2] getWidth] / 2}]
proc microns {value} { return [format %.3f [ord::dbu_to_microns $value]] }
set expected "trunk [$trunk getName]: Metal2 segment ([microns [expr {$x - $half}]] [microns [expr {$y - $half}]])\
    ([microns [expr {$x + $half}]] [microns [expr {$y + $micron + $half}]]) is off Metal4/Metal5, 1.000 um long"
set channel [open $out/expected.txt w]
puts $channel $expected
close $channel
puts "planted a 1 um Metal2 jog on trunk net [$trunk getName] at [microns $x] [microns $y]"
