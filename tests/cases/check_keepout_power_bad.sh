#!/usr/bin/env bash
# usage: tests/cases/check_keepout_power_bad.sh FINAL_ODB POWER_TABLE FOLDER
# Writes a copy of the power table in which every cell of the ring around the keep-out draws a twentieth of
# its power. The keep-out power check must fail on it and stop on no error of its own.
set -uo pipefail
odb=$1
power=$2
folder=$3
mkdir -p "$folder" || exit 1
bad=$folder/instances.tsv
log=$folder/check_keepout_power.log

# The ring is derived here again instead of taken from the check, so that a wrong ring in the check shows.
cat > "$folder/cool_ring.tcl" <<'EOF'
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set keepout {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] == 0} {
        lappend keepout [$blockage getBBox]
    }
}
if {[llength $keepout] != 1} { error "expected one hard placement blockage, found [llength $keepout]" }
set keepout [lindex $keepout 0]
set width [expr {round(sqrt(double([$keepout xMax] - [$keepout xMin]) * ([$keepout yMax] - [$keepout yMin])) / 2)}]
set x0 [expr {[$keepout xMin] - $width}]
set x1 [expr {[$keepout xMax] + $width}]
set y0 [expr {[$keepout yMin] - $width}]
set y1 [expr {[$keepout yMax] + $width}]

set ring {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { dict set ring [string map {\\ {}} [$inst getName]] 1 }
}

set input [open $::env(CHECK_POWER) r]
set output [open $::env(BAD_POWER) w]
gets $input header
puts $output $header
set cooled 0
while {[gets $input line] >= 0} {
    set fields [split $line "\t"]
    if {[dict exists $ring [lindex $fields 0]]} {
        set scaled [lrange $fields 0 1]
        foreach value [lrange $fields 2 end] { lappend scaled [expr {$value / 20.0}] }
        set line [join $scaled "\t"]
        incr cooled
    }
    puts $output $line
}
close $input
close $output
puts "$cooled of [dict size $ring] ring cells found in the table and cooled by 20"
if {!$cooled} { error "no ring cell in the power table" }
EOF
CHECK_ODB=$odb CHECK_POWER=$power BAD_POWER=$bad openroad -exit -no_init -threads 1 "$folder/cool_ring.tcl" || exit 1

CHECK_ODB=$odb CHECK_POWER=$bad openroad -exit -no_init -threads 1 scripts/check_keepout_power.tcl > "$log" 2>&1
status=$?
cat "$log"

failures=0
if [ "$status" -eq 0 ]; then
    echo "the check passed a table with a cooled ring"
    failures=1
fi
if ! grep -q "^FAIL keepout_power: ring .* W/um2 is below the rest's .* W/um2$" "$log"; then
    echo "missing: FAIL keepout_power"
    failures=1
fi
if ! grep -q "^0 passed, 1 failed$" "$log" || grep -q "^Error" "$log"; then
    echo "the check stopped on an error"
    failures=1
fi
[ "$failures" -eq 0 ] && echo "the keep-out power check failed on the cooled ring"
exit $failures
