#!/usr/bin/env python3
"""usage: tests/formal/snapshot_model.py OUT [SOURCE_ROOT]

Writes the copy of the register file under SOURCE_ROOT (the checkout by default) that
tests/formal/snapshot.sby proves, with the proof files beside it. The register file is the top, with every
input free and both clocks free in multiclock mode, so that any order of clk and pclk edges is allowed. Each
clock gate becomes an enable on the clock that it gates, which is what the latch gate does with scan_en at
0, and the statistics crossing's properties are included in the module.
"""

import pathlib
import re
import shutil
import sys

GATE = re.compile(r"acq_clock_gate\s+\w+\s*\(\s*\.clk\((\w+)\),\s*\.enable\((.*?)\),\s*\.scan_en\(scan_en\),"
                  r"\s*\.gated_clk\((\w+)\)\s*\);", re.S)


def enables(text):
    gates = GATE.findall(text)
    if not gates:
        sys.exit("acq_regs.v: no clock gate found")
    text = GATE.sub("", text)
    for clock, enable, gated in gates:
        enable = " ".join(enable.split())
        plain = "always @(posedge %s) begin" % gated
        reset = re.compile(r"always @\(posedge %s or negedge (\w+)\) begin" % gated)
        if plain not in text and not reset.search(text):
            sys.exit("acq_regs.v: nothing is clocked by %s" % gated)
        text = text.replace(plain, "always @(posedge %s) if (%s) begin" % (clock, enable))

        # a register with a reset loads in the else branch of its reset
        while True:
            match = reset.search(text)
            if not match:
                break
            branch = text.index("end else begin", match.end())
            text = (text[:match.start()] + "always @(posedge %s or negedge %s) begin" % (clock, match.group(1))
                    + text[match.end():branch] + "end else if (%s) begin" % enable
                    + text[branch + len("end else begin"):])
    if re.search(r"posedge (?!clk\b|pclk\b)", text):
        sys.exit("acq_regs.v: a gated clock is left")
    return text


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip())
    out = pathlib.Path(sys.argv[1])
    source_root = pathlib.Path(sys.argv[2] if len(sys.argv) == 3 else ".")
    here = pathlib.Path(__file__).parent
    model = out / "model"
    if out.exists():
        shutil.rmtree(out)
    model.mkdir(parents=True)

    text = enables((source_root / "rtl/acq_regs.v").read_text())
    text = text.replace("\nendmodule", '\n`include "snapshot_properties.vh"\n\nendmodule')
    (model / "acq_regs.v").write_text(text)
    shutil.copy(source_root / "rtl/acq_sync.v", model / "acq_sync.v")
    shutil.copy(here / "snapshot_properties.vh", model / "snapshot_properties.vh")
    shutil.copy(here / "snapshot.sby", out / "snapshot.sby")


if __name__ == "__main__":
    main()
