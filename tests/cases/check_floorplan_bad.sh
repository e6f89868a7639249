#!/usr/bin/env bash
# usage: tests/cases/check_floorplan_bad.sh PLACED_ODB SYNTH_NETLIST
# Plants four floorplan faults in a copy of the placed database. The floorplan check must report each
# of them and stop on no error of its own.
set -uo pipefail
placed=$1
netlist=$2
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
bad=$FLOW_BUILD/check_floorplan_bad.odb
log=$FLOW_BUILD/check_floorplan_bad.log

CHECK_ODB=$placed BAD_ODB=$bad openroad -exit -no_init -threads 8 tests/cases/check_floorplan_bad.tcl || exit 1
CHECK_ODB=$bad CHECK_NETLIST=$netlist openroad -exit -no_init -threads 8 scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
cat "$log"

failures=0
if [ "$status" -eq 0 ]; then
    echo "the check passed a floorplan with planted faults"
    failures=1
fi
for expected in "FAIL macro_orientation_u_acc2" "FAIL pin_sides: rpt_valid off the east edge" \
    "FAIL keepout_size" "FAIL keepout_layers" "FAIL scan_chains: chain 3 ends at"; do
    if ! grep -q -- "$expected" "$log"; then
        echo "missing: $expected"
        failures=1
    fi
done
if ! grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$" "$log" || grep -q "^Error" "$log"; then
    echo "the check stopped on an error"
    failures=1
fi
[ "$failures" -eq 0 ] && echo "the floorplan check failed on every planted fault"
exit $failures
