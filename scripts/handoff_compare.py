#!/usr/bin/env python3
# ==========================================================================
# handoff_compare.py : interface timing of the Liberty views against the block
# ==========================================================================

import argparse
import re
import sys

GROUPS = [
    ("atom_*", "input", "``atom_valid``, ``atom_data``, ``atom_last``"),
    ("atom_*", "output", "``atom_ready``"),
    ("mesh_*", "input", "``mesh_ready``"),
    ("mesh_*", "output", "``mesh_valid``, ``mesh_data``, ``mesh_last``"),
    ("s_axil_*", "input", "AXI4-Lite inputs"),
    ("s_axil_*", "output", "AXI4-Lite outputs"),
    ("scan_*", "input", "``scan_in``"),
    ("scan_*", "output", "``scan_out``"),
]

FIGURES = {
    "input": [("setup", "setup at the pin"), ("hold", "hold at the pin")],
    "output": [("late", "clock to output, late"), ("early", "clock to output, early")],
}

UNCONSTRAINED = 1e20


def fail(message):
    print(f"FAIL  handoff_compare.py: {message}")
    sys.exit(1)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) >= UNCONSTRAINED else value


def read_table(path):
    ports, clocks = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "port" and len(words) == 7:
            name, direction, clock, period, late, early = words[1:]
            ports[name] = (direction, clock, float(period), number(late), number(early))
        elif words[0] == "clock" and len(words) == 4:
            clocks[words[1]] = (float(words[2]), float(words[3]))
        else:
            fail(f"{path}: cannot read line '{line}'")
    if not ports:
        fail(f"{path} holds no port")
    return ports, clocks


def figures(entry):
    """Setup and hold at the pin of an input, or the late and early
    clock-to-output of an output, from its slacks at zero port delay."""
    direction, _clock, period, late, early = entry
    if direction == "input":
        return {"setup": None if late is None else period - late,
                "hold": None if early is None else -early}
    return {"late": None if late is None else period - late,
            "early": early}


def read_liberty(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def model_insertion(path, text, clock):
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(clock) + r'"?\s*\)\s*\{(.*?)\n    \}', text, re.S)
    if not match:
        fail(f"{path} has no pin {clock}")
    found = {}
    for kind in ("min", "max"):
        value = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path\s*;.*?cell_rise\s*\(\s*scalar\s*\)"
                          r'\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"', match.group(1), re.S)
        if not value:
            fail(f"{path}: pin {clock} has no {kind}_clock_tree_path")
        found[kind] = float(value.group(1))
    return found["min"], found["max"]


def outside_output_tables(text):
    """The lines of a view without its library name and without the values
    of the tables of its outputs, which alone may differ between the early
    and the late view."""
    kept = []
    direction = None
    for line in text.splitlines():
        if re.match(r"\s*library\s*\(", line):
            continue
        if re.match(r'\s*pin\s*\(\s*"', line):
            direction = None
        found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if found:
            direction = found.group(1)
        if direction == "output" and re.match(r"\s*values\s*\(", line):
            continue
        kept.append(line)
    return kept


def group_of(name, direction):
    for pattern, group_direction, label in GROUPS:
        if direction == group_direction and re.fullmatch(pattern.replace("*", ".*"), name):
            return label
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps, every figure")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("corners", nargs="+", help="CORNER:BLOCK_TABLE:MODEL_TABLE:LATE_VIEW:EARLY_VIEW")
    options = parser.parse_args()

    results = {}
    faults = []
    worst = {}
    for spec in options.corners:
        try:
            corner, block_path, model_path, late_view, early_view = spec.split(":")
        except ValueError:
            fail(f"cannot read corner argument {spec}")
        block, block_clocks = read_table(block_path)
        model, _ = read_table(model_path)
        views = {"late": read_liberty(late_view), "early": read_liberty(early_view)}

        # Setup, hold and insertion are timed from one view each, so the
        # other must carry the same.
        late_lines, early_lines = (outside_output_tables(views[key]) for key in ("late", "early"))
        if late_lines != early_lines:
            line = next((number for number, (late, early) in enumerate(zip(late_lines, early_lines), 1)
                         if late != early), min(len(late_lines), len(early_lines)))
            faults.append(f"{corner}: the early and late views differ outside the output tables"
                          f" (line {line} of the common part)")

        for name in sorted(set(block) ^ set(model)):
            faults.append(f"{corner} {name}: compared on one side only")
        for name in sorted(set(block) & set(model)):
            group = group_of(name, block[name][0])
            if group is None:
                faults.append(f"{corner} {name}: in no port group")
                continue
            block_figures, model_figures = figures(block[name]), figures(model[name])
            for key in block_figures:
                ours, theirs = block_figures[key], model_figures[key]
                cell = results.setdefault((group, key), {}).setdefault(corner, [None, None, 0.0])
                if (ours is None) != (theirs is None):
                    faults.append(f"{corner} {name} {key}: timed on one side only")
                    continue
                if ours is None:
                    continue
                # The worst port of a group has the largest figure, or the
                # smallest for the early clock to output.
                pick = min if key == "early" else max
                difference = theirs - ours
                cell[0] = theirs if cell[0] is None else pick(cell[0], theirs)
                cell[1] = ours if cell[1] is None else pick(cell[1], ours)
                cell[2] = max(cell[2], abs(difference))
                worst[key] = max(worst.get(key, 0.0), abs(difference))
                if abs(difference) > options.tolerance:
                    faults.append(f"{corner} {name} {key}: Liberty {theirs:.1f} ps, block {ours:.1f} ps")

        for clock in ("clk", "clk_reg"):
            if clock not in block_clocks:
                fail(f"{block_path} has no insertion of {clock}")
            block_early, block_late = block_clocks[clock]
            model_early, _ = model_insertion(early_view, views["early"], clock)
            _, model_late = model_insertion(late_view, views["late"], clock)
            for key, ours, theirs in (("insertion early", block_early, model_early),
                                      ("insertion late", block_late, model_late)):
                results.setdefault((f"``{clock}`` pin", key), {})[corner] = [theirs, ours, abs(theirs - ours)]
                worst["insertion"] = max(worst.get("insertion", 0.0), abs(theirs - ours))
                if abs(theirs - ours) > options.tolerance:
                    faults.append(f"{corner} {clock} {key}: Liberty {theirs:.1f} ps, block {ours:.1f} ps")

    corners = [spec.split(":")[0] for spec in options.corners]
    labels = {key: text for pairs in FIGURES.values() for key, text in pairs}
    rows = []
    for (group, key), by_corner in results.items():
        row = [group, labels.get(key, key)]
        largest = 0.0
        for corner in corners:
            theirs, ours, difference = by_corner.get(corner, [None, None, 0.0])
            row += ["n/a" if theirs is None else f"{theirs:.1f}", "n/a" if ours is None else f"{ours:.1f}"]
            largest = max(largest, difference)
        row.append(f"{largest:.2f}")
        rows.append(row)

    header = ["Ports", "Figure"]
    for corner in corners:
        header += [f"{corner} Liberty", f"{corner} block"]
    header.append("Largest difference")
    widths = " ".join(["22", "18"] + ["10"] * (2 * len(corners)) + ["10"])
    with open(options.out, "w") as output:
        output.write(f".. Written by scripts/handoff_compare.py for {options.run}.\n\n")
        output.write(".. list-table::\n   :header-rows: 1\n")
        output.write(f"   :widths: {widths}\n\n")
        for row in [header] + rows:
            output.write(f"   * - {row[0]}\n")
            for value in row[1:]:
                output.write(f"     - {value}\n")

    print(f"compared {len(corners)} corners; largest differences in ps: "
          + ", ".join(f"{key} {value:.2f}" for key, value in sorted(worst.items())))
    print(f"tolerance {options.tolerance:.1f} ps for every figure, early and late")
    print(f"table in {options.out}")
    if faults:
        for line in faults[:20]:
            print(f"  {line}")
        if len(faults) > 20:
            print(f"  ... {len(faults) - 20} more")
        fail(f"{len(faults)} faults in the Liberty views")
    print("PASS  handoff_compare.py: the early and late Liberty views match the block's own timing")


if __name__ == "__main__":
    main()
