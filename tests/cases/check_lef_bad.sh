#!/bin/bash
# usage: tests/cases/check_lef_bad.sh DATABASE LEF OUT
# The LEF check must fail on a copy of the abstract with one pin moved by a pin pitch, and name that pin.

database=$1
lef=$2
out=$3
pin=smp_valid
mkdir -p $out

awk -v pin=$pin '
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" { $0 = sprintf("        RECT %s %.3f %s %.3f ;", $2, $3 + 3.36, $4, $5 + 3.36); moved++ }
$1 == "END" && $2 == pin { inside = 0 }
{ print }
END { if (moved != 1) exit 1 }' $lef > $out/moved_pin.lef || { echo "LEF check: no single shape of $pin to move in $lef"; exit 1; }

if CHECK_DB=$database CHECK_LEF=$out/moved_pin.lef openroad -exit -no_init -threads 1 scripts/check_lef.tcl \
    > $out/check_lef.log 2>&1; then
    echo "LEF check: passed a LEF with $pin moved"
    exit 1
fi
if ! grep -q "^  pin $pin: LEF Metal3" $out/check_lef.log; then
    echo "LEF check: failed without naming the moved pin $pin"
    tail -5 $out/check_lef.log
    exit 1
fi
echo "LEF check: failed as it must"
grep -A1 "^LEF check of" $out/check_lef.log
grep "$pin" $out/check_lef.log
