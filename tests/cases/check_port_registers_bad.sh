#!/bin/bash
# usage: tests/cases/check_port_registers_bad.sh RESULTS OUT
# Raises the resistance of the leaf clock net of one sample port register a thousandfold in a copy of
# the slow parasitics. The port register check must then fail and name a sample register on that net
# as the worst.

results=$1
out=$2
mkdir -p "$out"
register='u_input.port_sample[0]$_DFF_P_'

python3 - "$results/6_final_slow.spef" "$out/6_final_slow.spef" "$register" <<'PYTHON' || exit 1
import re
import sys

source, target, register = sys.argv[1:]
text = open(source).read().split("\n")
names = {}
for line in text:
    match = re.match(r"^\*(\d+) (\S+)$", line)
    if match:
        names[match.group(2).replace("\\", "")] = match.group(1)
index = names.get(register)
if index is None:
    sys.exit(f"{register} not in the name map")
clock_pin = f"*{index}:CLK"

# the net whose connections hold the register's clock pin
nets = []
current = None
for number, line in enumerate(text):
    if line.startswith("*D_NET"):
        current = number
    elif current is not None and line.startswith("*I ") and line.split()[1] == clock_pin:
        nets.append(current)
if len(nets) != 1:
    sys.exit(f"expected one net at {clock_pin}, found {len(nets)}")

raised = 0
section = ""
for number in range(nets[0], len(text)):
    line = text[number]
    if line.startswith("*END"):
        break
    if line.startswith("*RES"):
        section = "RES"
        continue
    fields = line.split()
    if section == "RES" and len(fields) == 4:
        fields[3] = str(float(fields[3]) * 1000.0)
        text[number] = " ".join(fields)
        raised += 1
if raised == 0:
    sys.exit("no resistance raised")
open(target, "w").write("\n".join(text))
print(f"raised {raised} resistors on the clock net of {register}")
PYTHON

output=$(CHECK_DB=$results/6_final.odb CHECK_CORNER=slow CHECK_SPEF=$out/6_final_slow.spef \
    openroad -exit -no_init scripts/check_port_registers.tcl 2>&1)
if [ $? -eq 0 ]; then
    echo "port registers: passed a bad input"
    exit 1
fi
if ! grep -q "at u_input.port_sample" <<<"$output"; then
    echo "port registers: failed without naming the planted register"
    grep "port registers at" <<<"$output"
    exit 1
fi
echo "port registers: failed as it must"
grep "port registers at" <<<"$output"
