#!/usr/bin/env bash
# usage: tests/scan/scan_shift_bad.sh NETLIST CHAIN_REPORT BUILD_DIR
# Breaks one link of chain 3 in a copy of the netlist and expects the scan shift check to fail on that
# chain alone, with the chain one flop short.
set -uo pipefail
netlist=$1
report=$2
build=$3
mkdir -p "$build"

tests/scan/swap_scan_links.py "$netlist" "$report" 3 500 "$build/chirp_acq_bad.v" || exit 1
length=$(awk '$1 == 3' "$report" | wc -l)
scripts/scan_shift.py "$build/chirp_acq_bad.v" "$report" "$build" > "$build/scan_shift.log" 2>&1
status=$?
cat "$build/scan_shift.log"

failures=0
if [ "$status" -eq 0 ]; then
    echo "the check passed a netlist with a broken chain"
    failures=1
fi
for expected in "SCAN FAIL chain 3: the netlist departs from the stitched order at flop 500" \
    "SCAN FAIL 1 of $(wc -l < "$report") scan flops lie on no chain" \
    "the chain shifts in $((length - 1)) cycles instead of $length" \
    "SCAN FAIL 1 of 8 chains"; do
    if ! grep -qF -- "$expected" "$build/scan_shift.log"; then
        echo "missing: $expected"
        failures=1
    fi
done
passed=$(grep -c "^SCAN chain [0-7]: .* as shifted in$" "$build/scan_shift.log")
if [ "$passed" -ne 7 ]; then
    echo "$passed other chains shifted correctly, expected 7"
    failures=1
fi
[ "$failures" -eq 0 ] && echo "the scan shift check failed on the broken chain, and only there"
exit $failures
