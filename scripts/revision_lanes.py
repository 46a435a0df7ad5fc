#!/usr/bin/env python3
"""Set LANES in copies of the patched RTL and bench of release 1.2.

The bench does not override parameters, so a build at another LANES is a
copy whose top (REV_DIR/src/rtl/csu.sv) has that default and whose bench
(REV_DIR/src/tb/csu_tb.sv) states the same value. Exactly one line of each
file must declare LANES, or the script fails. At a LANES other than 4 the
vectors run is taken out of REV_DIR/design.json, since the vector files in
tests/cases hold the conflict counts of LANES = 4.

With --drop-regs-lanes, the top's copy instantiates the register file
without passing LANES, so that it takes its own default: the fault case of
the REVISION rate test.

usage: revision_lanes.py REV_DIR LANES [--drop-regs-lanes]
"""
import json
import re
import sys

EDITS = [
    ("rtl/csu.sv", re.compile(r"^(  parameter int LANES = )\d+$", re.M)),
    ("tb/csu_tb.sv", re.compile(r"^(  localparam int LANES\s+= )\d+;$", re.M)),
]

REGS_LANES = "  csu_regs #(\n    .LANES (LANES)\n  ) u_regs (\n"


def main():
    args = sys.argv[1:]
    drop = "--drop-regs-lanes" in args
    args = [arg for arg in args if arg != "--drop-regs-lanes"]
    if len(args) != 2 or not args[1].isdigit():
        sys.exit(__doc__)
    rev_dir, lanes = args
    for name, pattern in EDITS:
        path = f"{rev_dir}/src/{name}"
        with open(path) as handle:
            text = handle.read()
        count = len(pattern.findall(text))
        if count != 1:
            sys.exit(f"revision_lanes.py: {path} declares LANES {count} times, expected once")
        suffix = ";" if name.startswith("tb/") else ""
        text = pattern.sub(lambda match: match.group(1) + lanes + suffix, text)
        if drop and name == "rtl/csu.sv":
            if text.count(REGS_LANES) != 1:
                sys.exit(f"revision_lanes.py: {path} does not pass LANES to the register file once")
            text = text.replace(REGS_LANES, "  csu_regs u_regs (\n")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"revision_lanes.py: {path}: LANES = {lanes}"
              + (", register file without LANES" if drop and name == "rtl/csu.sv" else ""))

    if lanes != "4":
        path = f"{rev_dir}/design.json"
        with open(path) as handle:
            design = json.load(handle)
        runs = design["bench"]["plusargs"]
        if runs.count("+test=vectors") != 1:
            sys.exit(f"revision_lanes.py: {path} has no single vectors run")
        runs.remove("+test=vectors")
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"revision_lanes.py: {path}: vectors run left out, its files hold the conflict counts of LANES = 4")


if __name__ == "__main__":
    main()
