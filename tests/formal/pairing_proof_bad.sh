#!/usr/bin/env bash
# usage: tests/formal/pairing_proof_bad.sh BUILD
# Runs the pairing proof on a copy of the RTL whose sequencer starts a down-chirp readout without waiting for
# the pairing logic to be idle. The proof must fail with a counterexample.
set -uo pipefail
build=$1
rm -rf "$build"
mkdir -p "$build/source"
cp -r rtl "$build/source/" || exit 1
patch -p1 -d "$build/source" < tests/formal/pairing_without_busy.patch > /dev/null \
    || { echo "the patch no longer applies"; exit 1; }
python3 tests/formal/pairing_model.py "$build/proof" "$build/source" || exit 1

# a run that stops on an error or a time limit has not failed the property
(cd "$build/proof" && timeout 7200 sby -f pairing.sby) > "$build/pairing_bad.log" 2>&1
status=$?
grep -E "summary:|DONE" "$build/pairing_bad.log"
if [ "$status" -eq 2 ] && grep -q "Assert failed in chirp_acq" "$build/pairing_bad.log"; then
    echo "the pairing proof failed on the readout that does not wait for the pairing logic"
    exit 0
fi
echo "the pairing proof did not fail on the readout that does not wait for the pairing logic (status $status)"
exit 1
