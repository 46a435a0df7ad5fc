#!/usr/bin/env python3
# ============================================================================
# power_ratio.py : standard-cell idle power over sustained power
# ============================================================================

import json
import math
import sys

LIMIT_PCT = 15.0
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw")


class Unmeasured(Exception):
    pass


def read_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unmeasured(f"cannot read {path}: {error}")

    try:
        check = report["checks"]["power"]
    except (KeyError, TypeError):
        raise Unmeasured(f"{path} has no power check")
    if check.get("status") != "pass":
        raise Unmeasured(f"the power check of {path} is {check.get('status')!r}, not 'pass'")

    figures = {}
    for name in FIGURES:
        entry = check.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unmeasured(f"{path}: figure {name} is missing or not a number ({value!r})")
        figures[name] = float(value)
    figures["cell_power_mw"] = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return figures


def main(arguments):
    if len(arguments) != 2:
        print("usage: power_ratio.py SUSTAINED_REPORT.json IDLE_REPORT.json")
        print("FAIL  power ratio: two reports are needed")
        return 1

    try:
        sustained = read_power(arguments[0])
        idle = read_power(arguments[1])
    except Unmeasured as error:
        print(f"FAIL  power ratio: {error}")
        return 1

    print(f"{'figure (mW)':<22} {'sustained':>10} {'idle':>10}")
    for name in FIGURES + ("cell_power_mw",):
        print(f"{name:<22} {sustained[name]:>10.4f} {idle[name]:>10.4f}")
    print()

    # Standard-cell power must be positive, or the ratio means nothing.
    if sustained["cell_power_mw"] <= 0 or idle["cell_power_mw"] < 0:
        print("FAIL  power ratio: standard-cell power is not positive")
        return 1

    ratio = 100.0 * idle["cell_power_mw"] / sustained["cell_power_mw"]
    print(f"standard-cell power idle / sustained: {ratio:.2f} % (limit {LIMIT_PCT:.0f} %)")
    if ratio > LIMIT_PCT:
        print(f"FAIL  power ratio: {ratio:.2f} % is over {LIMIT_PCT:.0f} %")
        return 1
    print(f"PASS  power ratio: {ratio:.2f} % (at most {LIMIT_PCT:.0f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
