#!/usr/bin/env bash
# usage: tests/cases/check_views_bad.sh SLOW_VIEW SLOW_FLAT_PATHS FOLDER
# Writes edited copies of the slow timing view, one without the aging derate on its clock-to-output tables
# and one with the data limit on its clock pins. The view check must fail on each and name the fault.
set -uo pipefail
view=$1
flat=$2
folder=$3
mkdir -p "$folder" || exit 1
status=0

expect_failure() {
    local name=$1
    local pattern=$2
    local bad=$folder/$name.lib
    local output
    PATHS_SIDE=model PATHS_LIB=$bad PATHS_CLOCKS=$flat PATHS_OUT=$folder/$name.paths \
        sta -no_init -exit scripts/view_paths.tcl > "$folder/$name.log" 2>&1 || { echo "$name: the view was not read"; status=1; return; }
    if output=$(tclsh scripts/check_views.tcl slow "$bad" "$flat" "$folder/$name.paths" 2>&1); then
        echo "$name: the check passed a bad view"
        status=1
    elif ! grep -q -- "$pattern" <<<"$output"; then
        echo "$name: failed without reporting '$pattern'"
        tail -5 <<<"$output"
        status=1
    else
        echo "$name: failed as it must"
        grep -- "$pattern" <<<"$output" | head -2
    fi
}

# clock to output without the aging derate
cat > "$folder/no_aging.tcl" <<'EOF'
lassign $argv source target
set input [open $source]
set output [open $target w]
set type ""
set group ""
while {[gets $input line] >= 0} {
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(\w+)\(template_\d+\)} $line -> group
    if {$type eq "rising_edge" && $group in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
        set line $head[join [lmap value [split $numbers ,] { format %.5f [expr {$value / 1.07}] }] ,]$tail
    }
    puts $output $line
}
close $input
close $output
EOF
tclsh "$folder/no_aging.tcl" "$view" "$folder/no_aging.lib" || exit 1
expect_failure no_aging "^FAIL clk  outputs setup largest difference"

# clock pins held only to the data limit
sed '/^ *pin("clk") *{/,/max_transition/s/max_transition : 0.4;/max_transition : 0.8;/' "$view" > "$folder/clock_limit.lib"
expect_failure clock_limit "^FAIL pin clk has max_transition 0.8, not 0.4"

[ "$status" -eq 0 ] && echo "the view check failed on every bad view"
exit $status
