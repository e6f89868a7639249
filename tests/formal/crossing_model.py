#!/usr/bin/env python3
"""usage: tests/formal/crossing_model.py OUT [SOURCE_ROOT]

Writes the copy of the register file under SOURCE_ROOT (the checkout by default) that
tests/formal/crossing.sby proves. The clock gates become enables as for the snapshot proof, and every acq_sync
brings its first stage out on a port, because the properties read it and Yosys does not resolve hierarchical
names.
"""

import pathlib
import re
import shutil
import sys

from snapshot_model import enables

SYNC_END = "    output wire q\n);"
SYNC_ASSIGN = "    assign q = second;\n"
INSTANCE = re.compile(r"(  acq_sync (\w+) \(\n(?:    \.\w+\(\w+\),\n)*    \.q\(\w+\))\n  \);")


def first_stages(regs, sync):
    if SYNC_END not in sync or SYNC_ASSIGN not in sync:
        sys.exit("acq_sync.v: ports or output not as expected")
    sync = sync.replace(SYNC_END, "    output wire q,\n    output wire first_stage\n);")
    sync = sync.replace(SYNC_ASSIGN, SYNC_ASSIGN + "    assign first_stage = first;\n")

    names = INSTANCE.findall(regs)
    if len(names) != len(re.findall(r"\bacq_sync\b", regs)):
        sys.exit("acq_regs.v: an acq_sync instance is not in the expected form")
    regs = INSTANCE.sub(lambda match: "  wire %s_first;\n\n%s,\n    .first_stage(%s_first)\n  );"
                        % (match.group(2), match.group(1), match.group(2)), regs)
    return regs, sync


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

    regs = enables((source_root / "rtl/acq_regs.v").read_text())
    regs, sync = first_stages(regs, (source_root / "rtl/acq_sync.v").read_text())
    regs = regs.replace("\nendmodule", '\n`include "crossing_properties.vh"\n\nendmodule')
    (model / "acq_regs.v").write_text(regs)
    (model / "acq_sync.v").write_text(sync)
    shutil.copy(here / "crossing_properties.vh", model / "crossing_properties.vh")
    shutil.copy(here / "crossing.sby", out / "crossing.sby")


if __name__ == "__main__":
    main()
