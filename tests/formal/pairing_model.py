#!/usr/bin/env python3
"""usage: tests/formal/pairing_model.py OUT [SOURCE_ROOT]

Writes the copy of the RTL under SOURCE_ROOT (the checkout by default) that tests/formal/pairing.sby
proves, with the proof files beside it. Every clock gate becomes an enable on clk, which is what the latch
gate does with scan_en at 0. The memories and the register file become free values.
"""

import json
import pathlib
import re
import shutil
import sys

GATE = re.compile(r"acq_clock_gate\s+\w+\s*\(\s*\.clk\(clk\),\s*\.enable\((.*?)\),\s*\.scan_en\(scan_en\),"
                  r"\s*\.gated_clk\((\w+)\)\s*\);", re.S)
FREE = ("acq_sram_", "acq_regs")


def enables(text, name):
    gates = {clock: " ".join(enable.split()) for enable, clock in GATE.findall(text)}
    text = GATE.sub("", text)
    for clock, enable in gates.items():
        plain = "always @(posedge %s) begin" % clock
        reset = "always @(posedge %s or negedge rst_n) begin" % clock
        if plain not in text and reset not in text:
            sys.exit("%s: nothing is clocked by %s" % (name, clock))
        text = text.replace(plain, "always @(posedge clk) if (%s) begin" % enable)

        # a register with a reset loads in the else branch of its reset
        while reset in text:
            start = text.index(reset)
            branch = text.index("end else begin", start)
            text = (text[:start] + "always @(posedge clk or negedge rst_n) begin" + text[start + len(reset):branch]
                    + "end else if (%s) begin" % enable + text[branch + len("end else begin"):])
    if re.search(r"posedge (?!clk\b|pclk\b)", text):
        sys.exit("%s: a gated clock is left" % name)
    return text


def free_values(text):
    header = text[:text.index(");") + 2]
    header = re.sub(r"output(\s+)reg\b", r"output\1wire", header)
    outputs = re.findall(r"output\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?(\w+)", header)
    lines = [header] + ["  assign %s = $anyseq;" % port for port in outputs] + ["endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip())
    out = pathlib.Path(sys.argv[1])
    source_root = pathlib.Path(sys.argv[2] if len(sys.argv) == 3 else ".")
    model = out / "model"
    if out.exists():
        shutil.rmtree(out)
    model.mkdir(parents=True)
    here = pathlib.Path(__file__).parent

    for file in json.load(open("design.json"))["files"]:
        path = pathlib.Path(file)
        text = (source_root / path).read_text()
        if path.stem == "acq_clock_gate":
            continue
        if path.stem.startswith(FREE):
            text = free_values(text)
        else:
            text = enables(text, path.name)
        if path.stem == "acq_pair":
            text = text.replace("\nendmodule", '\n`include "pairing_properties.vh"\n\nendmodule')
        if path.stem == "chirp_acq":
            text = text.replace("\nendmodule", '\n`include "engine_assumptions.vh"\n\nendmodule')
        (model / path.name).write_text(text)

    for name in ("pairing_properties.vh", "engine_assumptions.vh"):
        shutil.copy(here / name, model / name)
    shutil.copy(here / "pairing.sby", out / "pairing.sby")


if __name__ == "__main__":
    main()
