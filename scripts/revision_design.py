#!/usr/bin/env python3
"""Write the design descriptions of release 1.2 (REVISION register ECO).

Generated files, written by make revision-src; do not edit them by hand.
The first names the patched copies of the RTL and the bench (the bench's
regs run also runs the REVISION test). The second names the patched RTL
with the locked bench as committed, which must pass on it unchanged.

usage: revision_design.py DESIGN_JSON SRC_DIR OUT_JSON OUT_LOCKED_JSON
"""
import json
import sys


def relocate(paths, src_dir, folder):
    """rtl/x.sv -> SRC_DIR/rtl/x.sv for files under the given folder."""
    result = []
    for path in paths:
        if not path.startswith(folder + "/"):
            sys.exit(f"revision_design.py: {path} is not under {folder}/")
        result.append(f"{src_dir}/{path}")
    return result


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    design_path, src_dir, out_path, locked_path = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)

    design["files"] = relocate(design["files"], src_dir, "rtl")
    locked_files = list(design["bench"]["files"])
    design["bench"]["files"] = relocate(locked_files, src_dir, "tb")
    with open(out_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    design["bench"]["files"] = locked_files
    with open(locked_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
