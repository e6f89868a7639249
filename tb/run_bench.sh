#!/usr/bin/env bash
# usage: tb/run_bench.sh BUILD SOURCE_ROOT CANDIDATES RUN...
# Builds the testbench on the RTL under SOURCE_ROOT with CANDIDATES set in a copy of the top, and runs it once
# for each RUN, a string of plusargs. Fails unless every run ends with BENCH PASS.
set -uo pipefail
build=$1
source_root=$2
candidates=$3
shift 3
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
mkdir -p "$build"

for tool in verilator python3 make; do
    command -v "$tool" >/dev/null || { echo "BENCH FAIL missing tool: $tool"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "BENCH FAIL PDK_ROOT is not set"; exit 1; }
[ "$#" -gt 0 ] || { echo "BENCH FAIL no run given"; exit 1; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# design files, the top with its parameter set, and the kit's memory models
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || exit 1
macros=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))') || exit 1
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || exit 1
sources=()
for file in $rtl; do
    if [ "$(basename "$file" .v)" = "$top" ]; then
        sed "s/^\( *parameter CANDIDATES = \)[0-9]*/\1$candidates/" "$source_root/$file" > "$build/$top.v"
        grep -q "^ *parameter CANDIDATES = $candidates\b" "$build/$top.v" \
            || { echo "BENCH FAIL no CANDIDATES parameter in $file"; exit 1; }
        sources+=("$build/$top.v")
    else
        sources+=("$source_root/$file")
    fi
done
for macro in $macros; do
    sources+=("$sram/$macro.v")
done
sources+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
sources+=(tb/sg13g2_slgcp_1.v tb/chirp_acq_tb.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "BENCH FAIL missing file: $file"; exit 1; }
done

jobs=${BENCH_JOBS:-3}
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module chirp_acq_tb --prefix Vbench --Mdir "$build/obj" \
    -o bench --output-split 20000 --output-split-cfuncs 1000 --output-groups "$jobs" "${sources[@]}" > "$build/build.log" 2>&1 \
    && make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
    tail -n 20 "$build/build.log"
    echo "BENCH FAIL build (exit $status), see $build/build.log"
    exit 1
fi

failures=0
number=0
for run in "$@"; do
    log=$build/run_$number.log
    # shellcheck disable=SC2086
    "$build/obj/bench" $run +period_ns="$period_ns" > "$log" 2>&1
    status=$?
    grep -E "^(FIGURE|BENCH FAIL)" "$log" | head -n 30
    last=$(grep -v "^- " "$log" | grep -v "^$" | tail -n 1)
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
        echo "run '$run' at K = $candidates: FAIL (exit $status), see $log"
        failures=$((failures + 1))
    else
        echo "run '$run' at K = $candidates: BENCH PASS"
    fi
    number=$((number + 1))
done
[ "$failures" -eq 0 ]
