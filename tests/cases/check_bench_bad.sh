#!/usr/bin/env bash
# usage: tests/cases/check_bench_bad.sh BUILD [FAULT...]
# Runs the testbench on copies of the RTL with one planted fault each (tests/cases/check_bench_FAULT.patch).
# Every run must fail, and with the message that the fault's effect gives.
set -uo pipefail
build=$1
shift
faults=("$@")
[ "${#faults[@]}" -gt 0 ] || faults=(guard_low guard_high guard_wide tie_order extraction_late)
mkdir -p "$build"

failures=0
for fault in "${faults[@]}"; do
    case $fault in
        guard_low | guard_high | guard_wide | tie_order)
            candidates=4
            run="+test=detect_sf9 +then=ties"
            pattern="report [0-9]+ is .*, expected|beyond the [0-9]+ expected|expected reports arrived"
            ;;
        extraction_late)
            candidates=8
            run="+test=collide +then=crowd +case_dir=$build/cases_k8"
            pattern="latency is [0-9]+ cycles, the limit is 19"
            rm -rf "$build/cases_k8"
            python3 model/make_cases.py --candidates 8 --out "$build/cases_k8" collide crowd > "$build/cases_k8.log" \
                || { echo "$fault: the cases at K = 8 were not generated"; failures=$((failures + 1)); continue; }
            ;;
        *)
            echo "unknown fault: $fault"
            exit 1
            ;;
    esac

    rm -rf "$build/$fault"
    mkdir -p "$build/$fault/source"
    cp -r rtl "$build/$fault/source/" || exit 1
    if ! patch -p1 -d "$build/$fault/source" < "tests/cases/check_bench_$fault.patch" > /dev/null; then
        echo "$fault: the patch no longer applies"
        failures=$((failures + 1))
        continue
    fi

    tb/run_bench.sh "$build/$fault/bench" "$build/$fault/source" "$candidates" "$run" > "$build/$fault.log" 2>&1
    status=$?
    if [ "$status" -eq 0 ]; then
        echo "$fault: the bench passed the planted fault"
        failures=$((failures + 1))
    elif grep -Eq "^BENCH FAIL (build|missing|no )" "$build/$fault.log"; then
        echo "$fault: the bench stopped on an error"
        tail -n 5 "$build/$fault.log"
        failures=$((failures + 1))
    elif ! grep -Eq "$pattern" "$build/$fault.log"; then
        echo "$fault: the bench failed without the expected message, see $build/$fault.log"
        failures=$((failures + 1))
    else
        echo "$fault: the bench failed as it must"
        grep -E "$pattern" "$build/$fault.log" | head -n 2
    fi
done
[ "$failures" -eq 0 ] && echo "the bench failed on every planted fault"
exit $failures
