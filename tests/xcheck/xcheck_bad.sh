#!/usr/bin/env bash
# usage: tests/xcheck/xcheck_bad.sh BUILD_DIR
# Takes the reset off rpt_valid in a copy of the RTL and expects the four-state check to find it unknown.
set -uo pipefail
build=$1
rm -rf "$build/source"
mkdir -p "$build/source"
cp -r rtl "$build/source/" || exit 1
patch -p1 -d "$build/source" < tests/xcheck/rpt_valid_without_reset.patch || { echo "the patch no longer applies"; exit 1; }

scripts/xcheck.sh "$build" "$build/source" > "$build/xcheck_bad.log" 2>&1
status=$?
cat "$build/xcheck_bad.log"

failures=0
if [ "$status" -eq 0 ]; then
    echo "the check passed the RTL with rpt_valid left without reset"
    failures=1
fi
if ! grep -Eq "^XCHECK FAIL [0-9.]+ ns, reset: rpt_valid is x$" "$build/xcheck_bad.log"; then
    echo "missing: rpt_valid unknown during reset"
    failures=1
fi
if grep -Eq "^XCHECK FAIL (compilation|missing|no |time-out|simulator)" "$build/xcheck_bad.log"; then
    echo "the check stopped on an error"
    failures=1
fi
[ "$failures" -eq 0 ] && echo "the four-state check failed on rpt_valid without reset"
exit $failures
