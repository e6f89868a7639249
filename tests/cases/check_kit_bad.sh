#!/usr/bin/env bash
# usage: tests/cases/check_kit_bad.sh KIT_DIR FOLDER
# Plants one loosening at a time in a copy of the run-time kit or of the SDC. The kit check must fail on
# each and name it.
set -uo pipefail
kit=$1
folder=$2
rm -rf "$folder"
mkdir -p "$folder" || exit 1
copy=$folder/kit
cp -r "$kit" "$copy" || exit 1
cp constraints/chirp_acq.sdc "$folder/chirp_acq.sdc" || exit 1
status=0

expect_failure() {
    local name=$1
    local pattern=$2
    local sdc=${3:-$folder/chirp_acq.sdc}
    local output
    if output=$(tclsh scripts/check_kit.tcl "$copy" "$sdc" 2>&1); then
        echo "$name: passed a loosened kit"
        status=1
    elif ! grep -q -- "$pattern" <<<"$output"; then
        echo "$name: failed without reporting '$pattern'"
        tail -5 <<<"$output"
        status=1
    elif grep -q "^Error\|^can't\|^couldn't" <<<"$output"; then
        echo "$name: the check stopped on an error"
        status=1
    else
        echo "$name: failed as it must"
        grep -- "$pattern" <<<"$output" | head -2
    fi
}

restore() {
    rm -rf "$copy"
    cp -r "$kit" "$copy"
}

# the clean copy passes
if ! tclsh scripts/check_kit.tcl "$copy" "$folder/chirp_acq.sdc" > "$folder/clean.log" 2>&1; then
    echo "the check fails on the clean copy"
    tail -5 "$folder/clean.log"
    exit 1
fi

# a cell limit raised above the installed one
library=$copy/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
line=$(grep -n "^ *max_transition *: *0.8 *;" "$library" | head -1 | cut -d: -f1)
sed -i "${line}s/0\.8/3.0/" "$library"
expect_failure "raised limit" "became 'max_transition : 3.0;'"
restore

# a cell limit raised above the SDC's, still under the installed one
line=$(grep -n "^ *max_transition *: *0.8 *;" "$library" | head -1 | cut -d: -f1)
sed -i "${line}s/0\.8/1.2/" "$library"
expect_failure "limit over the SDC's" "sg13g2_stdcell_slow_1p08V_125C.lib: 1 transition limits over 0.8 ns"
restore

# a library with cells that the kit does not have
cp "$copy/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$copy/platform/lib/sg13g2_extra_slow_1p08V_125C.lib"
expect_failure "added cells" "sg13g2_extra_slow_1p08V_125C.lib has no installed counterpart"
restore

# a spacing rule of the technology LEF lowered
sed -i '0,/^[[:space:]]*SPACING[[:space:]]*0\.22[[:space:]]*;/s//  SPACING 0.20 ;/' "$copy/platform/lef/sg13g2_tech.lef"
expect_failure "lowered spacing" "lef/sg13g2_tech.lef differs from the platform's"
restore

# Metal2 tracks denser than its pitch
sed -i 's/^make_tracks Metal2 .*/make_tracks Metal2 -x_offset 0.0 -x_pitch 0.40 -y_offset 0.0 -y_pitch 0.42/' \
    "$copy/platform/make_tracks.tcl"
expect_failure "dense tracks" "Metal2 tracks every 0.40 um, under the technology's pitch of 0.48 um"
restore

# the aging derate left out of the slow role
sed 's/set late_cell_derate \[expr {1.05 \* 1.07}\]/set late_cell_derate 1.05/' constraints/chirp_acq.sdc \
    > "$folder/no_aging.sdc"
expect_failure "aging derate" "slow role: late -cell_delay derate 1.05 under 1.1235" "$folder/no_aging.sdc"

[ "$status" -eq 0 ] && echo "the kit check failed on every planted loosening"
exit $status
