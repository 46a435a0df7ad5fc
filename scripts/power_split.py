#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off power by cause, leakage by threshold
# ============================================================================

import argparse
import csv
import json
import math
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PIN_COLUMNS = ["instance", "cell", "internal_w", "clock_pin_w"]
CELL_COLUMNS = ["instance", "cell"]

# Causes in the order of the table, with the clock network first
CAUSES = [
    ("gates", "clock gates"),
    ("tree", "clock tree buffers and inverters"),
    ("clock_pins", "register clock pins (estimate)"),
    ("registers", "registers without clock pins"),
    ("logic", "combinational logic"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("ports", "port and scan enable buffers"),
    ("physical", "fill, decap and tap cells"),
]
CLOCK_NETWORK = ("gates", "tree", "clock_pins")
THRESHOLDS = [("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")]

KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<threshold>L|SL|R)$")
FAMILIES = [
    ("register", re.compile(r"^(SDF|DFF|DHL|DLL)")),
    ("gate", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^(INV|CKINVDC)")),
    ("physical", re.compile(r"^(FILLER|DECAP|TAPCELL)")),
    ("logic", re.compile(r"^(A2O1A1|O2A1O1|AOI?\d|OAI?\d|N?AND\d|N?OR\d|XN?OR\d|MAJ|FA|HA|TIE)")),
]

# Names given by the tree builder (its buffers carry the net name, which
# may hold a slash), by repair and by the flow's own scripts
TREE_NAME = re.compile(r"^(clkbuf_|delaybuf_|clkload)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(place|rebuffer|wire|load_slew)\d+$")
PORT_NAME = re.compile(r"^((input|output)\d+|csu_scan_enable_\d+_\d+)$")
ORIGIN_NAME = re.compile(r"^([A-Za-z_]+?)_?\d")
TOLERANCE_MW = 0.005


class Unmeasured(Exception):
    pass


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unmeasured(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        raise Unmeasured(f"{where}: '{text}' is not a finite power")
    return value


def read_tsv(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    except OSError as error:
        raise Unmeasured(f"cannot read {path}: {error}")
    if not rows or rows[0] != columns:
        found = rows[0] if rows else "nothing"
        raise Unmeasured(f"{path}: header {found} is not {columns}")
    if len(rows) == 1:
        raise Unmeasured(f"{path} holds no row")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            raise Unmeasured(f"{path} line {number}: {len(row)} fields, not {len(columns)}")
    return rows[1:]


#----------------------------------------------------------------------------
# Inputs
#----------------------------------------------------------------------------

def read_table(path):
    table = {}
    for number, row in enumerate(read_tsv(path, COLUMNS), start=2):
        name, cell = row[0], row[1]
        where = f"{path} line {number}"
        internal, switching, leakage, total = (finite(text, where) for text in row[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
            raise Unmeasured(f"{where}: total {total} is not the sum of its parts")
        if name in table:
            raise Unmeasured(f"{where}: {name} is listed twice")
        table[name] = (cell, internal, switching, leakage)
    return table


def read_names(path, table):
    names = set()
    for name, cell in read_tsv(path, CELL_COLUMNS):
        if name not in table or table[name][0] != cell:
            raise Unmeasured(f"{path}: {name} ({cell}) is not in the power table, so it is of another database")
        names.add(name)
    return names


def read_pins(path, table):
    pins = {}
    for number, (name, cell, internal, clock) in enumerate(read_tsv(path, PIN_COLUMNS), start=2):
        where = f"{path} line {number}"
        internal = finite(internal, where)
        clock = finite(clock, where)
        if name not in table or table[name][0] != cell:
            raise Unmeasured(f"{where}: register {name} ({cell}) is not in the power table")
        if abs(internal - table[name][1]) > 1e-6 * internal + 1e-15:
            raise Unmeasured(f"{where}: internal power {internal} of {name} differs from sign-off's {table[name][1]}")
        if clock > internal * (1 + 1e-6) + 1e-15:
            raise Unmeasured(f"{where}: clock-pin part {clock} of {name} exceeds its internal power {internal}")
        pins[name] = clock
    return pins


def read_report(path):
    try:
        with open(path) as handle:
            check = json.load(handle)["checks"]["power"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unmeasured(f"cannot read the power check of {path}: {error!r}")
    if check.get("status") != "pass":
        raise Unmeasured(f"the power check of {path} is {check.get('status')!r}, not 'pass'")
    figures = {}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        entry = check.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unmeasured(f"{path}: figure {name} is missing or not a number ({value!r})")
        figures[name] = float(value)
    return figures


def read_macros(path):
    try:
        with open(path, "rb") as handle:
            macros = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise Unmeasured(f"cannot read power.macro_mw of {path}: {error!r}")
    return {cell: float(value) for cell, value in macros.items()}


#----------------------------------------------------------------------------
# Classes
#----------------------------------------------------------------------------

def family(cell):
    match = KIT_CELL.match(cell)
    if not match:
        return None, None
    for name, pattern in FAMILIES:
        if pattern.match(match["base"]):
            return name, match["threshold"]
    return None, match["threshold"]


def cause(name, cell, kind, on_clock):
    parts = name.split("/")
    leaf = parts[-1]
    tree_named = TREE_NAME.match(parts[0]) or TREE_NAME.match(leaf)
    if kind == "physical":
        return "physical"
    if kind == "gate":
        return "gates"
    if kind == "register":
        return "registers"
    if on_clock:
        if kind in ("buffer", "inverter"):
            return "tree"
        raise Unmeasured(f"{name} ({cell}) is on a clock net but is no gate, register, buffer or inverter")
    if tree_named:
        raise Unmeasured(f"{name} ({cell}) has a tree builder's name but is on no clock net")
    if kind == "buffer":
        if HOLD_NAME.match(leaf):
            return "hold"
        if REPAIR_NAME.match(leaf):
            return "repair"
        if PORT_NAME.match(leaf):
            return "ports"
        raise Unmeasured(f"buffer {name} ({cell}) has a name of unknown origin")
    return "logic"


def origin(name):
    parts = name.split("/")
    part = parts[0] if TREE_NAME.match(parts[0]) else parts[-1]
    match = ORIGIN_NAME.match(part)
    return match.group(1) if match else part


def split(table, macros, clock_cells, clock_pins):
    sums = {key: [0, 0.0, 0.0, 0.0] for key, _ in CAUSES}
    tree = {}
    banks = [0, 0.0, 0.0, 0.0]
    leakage = {threshold: [0, 0, 0.0] for threshold, _ in THRESHOLDS}
    unknown = []
    for name, (cell, internal, switching, leak) in table.items():
        if cell in macros:
            banks[0] += 1
            banks[1] += internal
            banks[2] += switching
            banks[3] += leak
            continue
        kind, threshold = family(cell)
        if kind is None:
            unknown.append(f"{name} ({cell})")
            continue
        key = cause(name, cell, kind, name in clock_cells)
        if key == "registers":
            if name not in clock_pins:
                raise Unmeasured(f"register {name} ({cell}) has no clock-pin figure")
            clock = clock_pins[name]
            sums["clock_pins"][0] += 1
            sums["clock_pins"][1] += clock
            internal -= clock
        if key == "tree":
            named = tree.setdefault(origin(name), [0, 0.0, 0.0, 0.0])
            named[0] += 1
            named[1] += internal
            named[2] += switching
            named[3] += leak
        entry = sums[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leak
        counts = leakage[threshold]
        counts[1 if kind == "physical" else 0] += 1
        counts[2] += leak
    if unknown:
        shown = ", ".join(unknown[:5])
        raise Unmeasured(f"{len(unknown)} instances of unknown cells: {shown}")
    if sums["registers"][0] != len(clock_pins):
        raise Unmeasured(f"{len(clock_pins)} clock-pin figures for {sums['registers'][0]} registers")
    return sums, tree, banks, leakage


#----------------------------------------------------------------------------
# Report
#----------------------------------------------------------------------------

def mw(watts):
    return 1e3 * watts


def report(arguments):
    table = read_table(arguments.table)
    figures = read_report(arguments.report)
    macros = read_macros(arguments.limits)
    clock_cells = read_names(arguments.clock_cells, table)
    clock_pins = read_pins(arguments.clock_pins, table)
    sums, tree, banks, leakage = split(table, macros, clock_cells, clock_pins)

    cells_mw = mw(sum(sum(entry[1:]) for entry in sums.values()))
    macro_rows = {cell: sum(1 for row in table.values() if row[0] == cell) for cell in macros}
    banks_mw = sum(macros[cell] * count for cell, count in macro_rows.items()) + mw(sum(banks[1:]))
    signoff_cells_mw = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]

    print(f"Power by cause, {arguments.name}")
    print(f"  table  {arguments.table} ({len(table)} instances)")
    print(f"  report {arguments.report}")
    print(f"  clock  {arguments.clock_pins}, {arguments.clock_cells}")
    print()
    print(f"  {'cause':<36} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    print(f"  {'':<36} {'':>7} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>7}")

    def line(label, entry):
        total = mw(sum(entry[1:]))
        share = 100.0 * total / cells_mw if cells_mw > 0 else 0.0
        print(f"  {label:<36} {entry[0]:>7} {mw(entry[1]):>9.3f} {mw(entry[2]):>9.3f}"
              f" {mw(entry[3]):>9.3f} {total:>9.3f} {share:>7.1f}")

    labels = dict(CAUSES)

    # Clock pins are counted once, among the registers' cells.
    def subtotal(keys):
        return [sum(sums[key][index] for key in keys if not (index == 0 and key == "clock_pins"))
                for index in range(4)]

    line("clock network", subtotal(CLOCK_NETWORK))
    for key in CLOCK_NETWORK:
        line("  " + labels[key], sums[key])
    for key, label in CAUSES:
        if key not in CLOCK_NETWORK:
            line(label, sums[key])
    line("standard cells", subtotal(labels))
    bank_text = " + ".join(f"{count} x {macros[cell]:g} mW" for cell, count in macro_rows.items() if count)
    print(f"  {'banks (' + bank_text + ' and their rows)':<36} {banks[0]:>7} {'':>9} {'':>9}"
          f" {mw(banks[3]):>9.3f} {banks_mw:>9.3f}")
    print(f"  {'block':<36} {'':>7} {'':>9} {'':>9} {'':>9} {cells_mw + banks_mw:>9.3f}")
    print()
    print(f"  Clock tree cells by name, {arguments.name}")
    for name, entry in sorted(tree.items(), key=lambda item: -sum(item[1][1:])):
        line("  " + name, entry)
    print()
    print("  Register clock pins are the project's own estimate on sign-off's activity: each")
    print("  register's internal power with its data pins and output held still at their")
    print("  annotated duty (scripts/power_clock_pins.tcl). Sign-off gives one figure per register.")
    print()

    print(f"  sign-off: {figures['power_mw']:.3f} mW, banks {figures['macro_power_mw']:.3f} mW,"
          f" pads {figures['pad_power_mw']:.3f} mW, standard cells {signoff_cells_mw:.3f} mW")
    print(f"  split:    {cells_mw + banks_mw:.3f} mW, banks {banks_mw:.3f} mW, standard cells {cells_mw:.3f} mW")
    if abs(cells_mw - signoff_cells_mw) > TOLERANCE_MW or abs(banks_mw - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise Unmeasured(f"the split ({cells_mw:.3f} mW cells, {banks_mw:.3f} mW banks) differs from"
                         f" sign-off's ({signoff_cells_mw:.3f} mW, {figures['macro_power_mw']:.3f} mW)")

    if arguments.leakage:
        logic_cells = sum(counts[0] for counts in leakage.values())
        leak_mw = sum(mw(counts[2]) for counts in leakage.values())
        if logic_cells == 0 or leak_mw <= 0:
            raise Unmeasured("no logic cell leaks, so the table cannot be split by threshold")
        print()
        print(f"Leakage by threshold, {arguments.name}")
        print(f"  {'threshold':<14} {'cells':>7} {'share':>7} {'fill, decap, tap':>17} {'leakage':>9} {'share':>7}")
        print(f"  {'':<14} {'':>7} {'%':>7} {'':>17} {'mW':>9} {'%':>7}")
        for threshold, name in THRESHOLDS:
            count, physical, leak = leakage[threshold]
            print(f"  {name + ' (_' + threshold + ')':<14} {count:>7} {100.0 * count / logic_cells:>7.2f}"
                  f" {physical:>17} {mw(leak):>9.4f} {100.0 * mw(leak) / leak_mw:>7.1f}")
        print(f"  {'total':<14} {logic_cells:>7} {100.0:>7.2f} {sum(c[1] for c in leakage.values()):>17}"
              f" {leak_mw:>9.4f} {100.0:>7.1f}")
        print(f"  banks' leakage, outside these figures: {mw(banks[3]):.4f} mW")

    print()
    print(f"PASS  power split, {arguments.name}: {cells_mw:.3f} mW of standard cells in"
          f" {len(CAUSES)} causes, {banks_mw:.3f} mW of banks")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cause")
    parser.add_argument("--name", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock-cells", required=True)
    parser.add_argument("--clock-pins", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--leakage", action="store_true")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except Unmeasured as error:
        print(f"FAIL  power split, {arguments.name}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
