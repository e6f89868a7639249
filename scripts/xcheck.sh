#!/usr/bin/env bash
# usage: scripts/xcheck.sh BUILD_DIR [SOURCE_ROOT]
# SOURCE_ROOT holds the design.json file list (rtl/...), the checkout by default.
set -uo pipefail
build=$1
source_root=${2:-.}
case_dir=tests/cases/detect_sf7
mkdir -p "$build"

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "XCHECK FAIL missing tool: $tool"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "XCHECK FAIL PDK_ROOT is not set"; exit 1; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# design files and the kit models behind the wrappers
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || exit 1
macros=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))') || exit 1
sources=()
for file in $rtl; do
    sources+=("$source_root/$file")
done
for macro in $macros; do
    sources+=("$sram/$macro.v")
done
sources+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${sources[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$case_dir/settings.hex" "$case_dir/samples.hex"; do
    [ -f "$file" ] || { echo "XCHECK FAIL missing file: $file"; exit 1; }
done

# The cell library is read as a library, so only the clock gate is elaborated from it. Icarus
# still parses every cell and reports each ifnone path that it ignores, and no other message
# is accepted.
iverilog -g2012 -DFUNCTIONAL -s chirp_acq_xcheck_tb -o "$build/xcheck.vvp" \
    tests/xcheck/chirp_acq_xcheck_tb.v "${sources[@]}" -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" \
    > "$build/compile.log" 2>&1
status=$?
unexpected=$(grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$build/compile.log")
if [ "$status" -ne 0 ] || [ -n "$unexpected" ]; then
    echo "$unexpected" | head -n 20
    echo "XCHECK FAIL compilation (exit $status), see $build/compile.log"
    exit 1
fi

start=$SECONDS
timeout 600 vvp -n "$build/xcheck.vvp" +case="$case_dir" > "$build/xcheck.log" 2>&1
status=$?
cat "$build/xcheck.log"
echo "simulation took $((SECONDS - start)) s"

last=$(grep "^XCHECK" "$build/xcheck.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "XCHECK PASS" ] || grep -q "^XCHECK FAIL" "$build/xcheck.log"; then
    [ "$status" -ne 0 ] && echo "XCHECK FAIL simulator exit $status"
    exit 1
fi
exit 0
