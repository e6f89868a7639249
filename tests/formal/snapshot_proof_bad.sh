#!/usr/bin/env bash
# usage: tests/formal/snapshot_proof_bad.sh BUILD
# Runs the statistics crossing's proof, with free clocks and with the clocks' ratio, on a copy of the register
# file in which the clk domain clears its acknowledge in every cycle without a capture, not only once the
# request has fallen (the sign-off's mutant 28). Both must fail with a counterexample.
set -uo pipefail
build=$1
patch_file=tests/formal/snapshot_acknowledge_toggles.patch

rm -rf "$build"
mkdir -p "$build/source"
cp -r design.json rtl "$build/source/" || exit 1
patch -s -p1 -d "$build/source" < "$patch_file" || { echo "$patch_file no longer applies"; exit 1; }
python3 tests/formal/snapshot_model.py "$build/proof" "$build/source" || exit 1

failed=0
for task in fresh fresh_ratio; do
    # a run that stops on an error or a time limit has not failed the property
    (cd "$build/proof" && timeout 3600 sby -f snapshot.sby "$task") > "$build/$task.log" 2>&1
    status=$?
    grep -E "summary:|DONE" "$build/$task.log"
    if [ "$status" -eq 2 ] && grep -q "Assert failed in acq_regs" "$build/$task.log"; then
        echo "$task failed with $(basename "$patch_file")"
    else
        echo "$task did not fail with $(basename "$patch_file") (status $status)"
        failed=1
    fi
done
exit $failed
