#!/bin/bash
# usage: tests/cases/check_clocks_bad.sh BUILD
# Runs each clock check on the inputs that scripts/make_bad_clocks.tcl built to break it. Every check must
# exit non-zero and name the fault that its input carries.

build=$1
status=0

expect_failure() {
    local name=$1
    local pattern=$2
    shift 2
    local output
    if output=$("$@" 2>&1); then
        echo "$name: passed a bad input"
        status=1
    elif ! grep -q -- "$pattern" <<<"$output"; then
        echo "$name: failed without reporting '$pattern'"
        tail -20 <<<"$output"
        status=1
    else
        echo "$name: failed as it must"
        grep -- "$pattern" <<<"$output" | head -3
    fi
}

timing() {
    CHECK_DB=$build/results/6_final.odb CHECK_CORNER=slow CHECK_MODE=func CHECK_SPEF=$build/bad/6_final_slow.spef \
        openroad -exit -no_init "$@"
}
trunk() {
    CHECK_DB=$build/bad/clock_trunk_bad.odb CHECK_CORNER=slow CHECK_REPORT=$build/bad/clock_trunk.rpt \
        openroad -exit -no_init scripts/clock_trunk_report.tcl
    local result=$?
    cat $build/bad/clock_trunk.rpt
    return $result
}

expect_failure "clock skew" "FAIL: clk skew over the limit" timing scripts/check_clock_skew.tcl
expect_failure "clock slew" "clock tree pins over the limit" timing scripts/check_clock_slew.tcl
expect_failure "trunk off Metal4 and Metal5" "Metal3 segment .* is off Metal4/Metal5" trunk
expect_failure "trunk below double width" "wide, below 0.400" trunk
expect_failure "trunk below double spacing" "from .*, below 0.420" trunk
expect_failure "leaf off Metal2 and Metal3" "leaf .*: Metal5 segment .* is off Metal2/Metal3" trunk
exit $status
