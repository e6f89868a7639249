#!/bin/bash
# usage: tests/cases/check_lef_bad.sh DATABASE LEF OUT CELL_LEFS
# The LEF check must fail on a copy of the abstract with one pin moved by a pin pitch, and on a copy with
# one pin's gate area doubled, and name that pin each time.

database=$1
lef=$2
out=$3
cells=$4
pin=smp_valid
antenna_pin=apb_paddr[2]
mkdir -p $out
status=0

awk -v pin=$pin '
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" { $0 = sprintf("        RECT %s %.3f %s %.3f ;", $2, $3 + 3.36, $4, $5 + 3.36); moved++ }
$1 == "END" && $2 == pin { inside = 0 }
{ print }
END { if (moved != 1) exit 1 }' $lef > $out/moved_pin.lef || { echo "LEF check: no single shape of $pin to move in $lef"; exit 1; }

awk -v pin=$antenna_pin '
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "ANTENNAGATEAREA" { $0 = sprintf("      ANTENNAGATEAREA %.4f LAYER %s ;", 2 * $2, $4); doubled++ }
$1 == "END" && $2 == pin { inside = 0 }
{ print }
END { if (doubled != 1) exit 1 }' $lef > $out/doubled_gate.lef || { echo "LEF check: no single gate area of $antenna_pin in $lef"; exit 1; }

# copy, pin, the line that must name it
for case in "moved_pin $pin pin $pin: LEF Metal3" "doubled_gate $antenna_pin pin $antenna_pin: gate area"; do
    read -r name planted expected <<< "$case"
    if CHECK_DB=$database CHECK_LEF=$out/$name.lef CHECK_CELLS="$cells" openroad -exit -no_init -threads 1 \
        scripts/check_lef.tcl > $out/check_lef_$name.log 2>&1; then
        echo "LEF check: passed the copy $name.lef"
        status=1
        continue
    fi
    if ! grep -qF -- "  $expected" $out/check_lef_$name.log; then
        echo "LEF check: failed on $name.lef without naming $planted"
        tail -5 $out/check_lef_$name.log
        status=1
        continue
    fi
    echo "LEF check: failed on $name.lef as it must"
    grep -A1 "^LEF check of" $out/check_lef_$name.log
    grep -F -- "$planted" $out/check_lef_$name.log
done
exit $status
