#!/usr/bin/env python3
"""usage: tests/formal/survivor_model.py OUT PROOF [SOURCE_ROOT]

Writes the copy of the RTL under SOURCE_ROOT (the checkout by default) that tests/formal/survivors.sby
proves as task PROOF, built as for the pairing proof, with the mutant of that task applied first.
"""

import json
import pathlib
import shutil
import subprocess
import sys

from pairing_model import FREE, enables, free_values

# task: (mutant patch or None, properties included in acq_pair, properties included in chirp_acq or None)
PROOFS = {
    "relation_inputs": (None, "relation_gate_properties.vh", None),
    "relation_gate": (None, "relation_gate_properties.vh", None),
    "load_done_early": ("load_done_early.patch", "list_load_properties.vh", None),
    "extraction_end": ("loading_held.patch", "extraction_properties.vh", None),
    "load_apart": ("loading_held.patch", "extraction_properties.vh", "load_apart_properties.vh"),
    "loading_held": ("loading_held.patch", "list_load_properties.vh", "load_apart_properties.vh"),
}


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[2] not in PROOFS:
        sys.exit(__doc__.strip() + "\nPROOF is one of " + ", ".join(PROOFS))
    out = pathlib.Path(sys.argv[1])
    patch, properties, top_properties = PROOFS[sys.argv[2]]
    includes = ["engine_assumptions.vh"] + ([top_properties] if top_properties else [])
    source_root = pathlib.Path(sys.argv[3] if len(sys.argv) == 4 else ".")
    here = pathlib.Path(__file__).parent.resolve()
    files = json.load(open(source_root / "design.json"))["files"]

    if out.exists():
        shutil.rmtree(out)
    source = out / "source"
    model = out / "model"
    model.mkdir(parents=True)
    for file in files:
        (source / file).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source_root / file, source / file)

    if patch:
        with open(here / patch) as text:
            if subprocess.run(["patch", "-s", "-p1", "-d", str(source)], stdin=text).returncode:
                sys.exit("%s no longer applies" % patch)

    for file in files:
        path = pathlib.Path(file)
        text = (source / path).read_text()
        if path.stem == "acq_clock_gate":
            continue
        if path.stem.startswith(FREE):
            text = free_values(text)
        else:
            text = enables(text, path.name)
        if path.stem == "acq_pair":
            text = text.replace("\nendmodule", '\n`include "%s"\n\nendmodule' % properties)
        if path.stem == "chirp_acq":
            text = text.replace("\nendmodule", "".join('\n`include "%s"\n' % name for name in includes) + "\nendmodule")
        (model / path.name).write_text(text)

    for name in [properties] + includes:
        shutil.copy(here / name, model / name)
    shutil.copy(here / "survivors.sby", out / "survivors.sby")


if __name__ == "__main__":
    main()
