#!/usr/bin/env bash
# usage: tests/formal/survivor_proofs_bad.sh BUILD [PROOF...]
# Runs each survivor proof on a copy of the RTL with a planted change that lets its mutant alter the reports.
# Every proof must fail with a counterexample.
set -uo pipefail
build=$1
shift
proofs=${*:-relation_inputs relation_gate load_done_early extraction_end load_apart loading_held}

# planted changes
declare -A planted=(
    [relation_inputs]=extraction_early.patch
    [relation_gate]=sweep_gate_open.patch
    [load_done_early]=readout_with_load.patch
    [extraction_end]=busy_with_queue.patch
    [load_apart]=readout_with_load.patch
    [loading_held]=load_start_late.patch
)

failed=0
for proof in $proofs; do
    work=$build/$proof
    rm -rf "$work"
    mkdir -p "$work/source"
    cp -r design.json rtl "$work/source/" || exit 1
    patch -s -p1 -d "$work/source" < "tests/formal/${planted[$proof]}" || { echo "${planted[$proof]} no longer applies"; exit 1; }
    python3 tests/formal/survivor_model.py "$work/proof" "$proof" "$work/source" || exit 1

    # The counterexamples lie a few hundred cycles deep, which bounded model checking on the same copy and
    # properties reaches far sooner than the proof engine.
    sed -i -e '/^\([a-z_]*: \)\?depth /d' -e 's/^mode prove$/mode bmc\ndepth 500/' \
        -e 's/^\(~\?[a-z_]*: \)\?\(abc pdr\|smtbmc .*\)$/\1abc bmc3/' "$work/proof/survivors.sby"

    # a run that stops on an error or a time limit has not failed the property
    (cd "$work/proof" && timeout 7200 sby -f survivors.sby "$proof") > "$work/bad.log" 2>&1
    status=$?
    grep -E "summary:|DONE" "$work/bad.log"
    if [ "$status" -eq 2 ] && grep -qE "Assert failed in (chirp_acq|acq_pair)" "$work/bad.log"; then
        echo "$proof failed with ${planted[$proof]}"
    else
        echo "$proof did not fail with ${planted[$proof]} (status $status)"
        failed=1
    fi
done
exit $failed
