#!/bin/bash
# usage: tests/cases/check_clock_trunk_jog.sh DATABASE OUT
# The report must fail on a trunk net whose pin via stack has a Metal2 jog, and list the jog.

database=$1
out=$2
mkdir -p $out
JOG_DB=$database JOG_OUT=$out openroad -exit -no_init -threads 1 tests/cases/check_clock_trunk_jog.tcl || exit 1
expected=$(cat $out/expected.txt)

if CHECK_DB=$out/clock_trunk_jog.odb CHECK_CORNER=slow CHECK_REPORT=$out/clock_trunk.rpt \
    openroad -exit -no_init -threads 1 scripts/clock_trunk_report.tcl > $out/clock_trunk.log 2>&1; then
    echo "clock trunk report: passed a trunk net with a Metal2 jog"
    exit 1
fi
if ! grep -qF -- "$expected" $out/clock_trunk.rpt; then
    echo "clock trunk report: failed without listing the jog: $expected"
    tail -5 $out/clock_trunk.log
    exit 1
fi
echo "clock trunk report: failed as it must"
grep -F -- "$expected" $out/clock_trunk.rpt
