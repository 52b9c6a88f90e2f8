#!/usr/bin/env python3
"""Memory test power and IR drop of each layout against the block's budgets, from sign-off's reports."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each sign-off run on the test's workload")
    parser.add_argument("--power-mw", type=float, required=True, help="power budget of the block")
    parser.add_argument("--ir-pct", type=float, required=True, help="static IR drop limit of each rail")
    args = parser.parse_args()

    misses = []
    for path in args.reports:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            misses.append(f"{path}: cannot read it ({error})")
            continue
        figures = report.get("figures", {})
        checks = {name: check.get("status") for name, check in report.get("checks", {}).items()}
        name = report.get("name", path)
        for check in ("power", "ir"):
            if checks.get(check) != "pass":
                misses.append(f"{name}: sign-off's {check} check is {checks.get(check, 'missing')}")
        power = figures.get("power_mw")
        drop = figures.get("ir_drop_pct")
        if power is None or drop is None:
            misses.append(f"{name}: power_mw or ir_drop_pct missing from the report")
            continue
        print(f"test power: {name}: {power:.2f} mW (macros {figures.get('macro_power_mw', 0):.2f}, clock "
              f"{figures.get('clock_power_mw', 0):.2f}), IR drop {drop:.3f}%, over {figures.get('workload_ns', 0):.0f} ns")
        if power > args.power_mw:
            misses.append(f"{name}: {power:.2f} mW over the budget of {args.power_mw} mW")
        if drop > args.ir_pct:
            misses.append(f"{name}: IR drop {drop:.3f}% over {args.ir_pct}%")
    for miss in misses:
        print(f"  MISS {miss}")
    print("TEST POWER PASS" if not misses else f"TEST POWER FAIL: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
