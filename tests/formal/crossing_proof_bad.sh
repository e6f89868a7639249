#!/usr/bin/env bash
# usage: tests/formal/crossing_proof_bad.sh BUILD
# Runs the settings crossing's proofs at the clocks' ratio and at their periods on the frozen register file,
# whose hold gate stays open through presetn. Both must fail with a counterexample on settings_stable.
set -uo pipefail
build=$1

python3 tests/formal/crossing_model.py "$build" || exit 1

failed=0
for task in settings_ratio settings_exact; do
    # a run that stops on an error or a time limit has not failed the property
    (cd "$build" && timeout 1800 sby -f crossing.sby "$task") > "$build/$task.log" 2>&1
    status=$?
    grep -E "summary:|DONE" "$build/$task.log"
    if [ "$status" -eq 2 ] && grep -q "failed assertion acq_regs.settings_stable" "$build/$task.log"; then
        echo "$task failed on the frozen register file"
    else
        echo "$task did not fail on the frozen register file (status $status)"
        failed=1
    fi
done
exit $failed
