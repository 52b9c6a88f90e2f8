#!/usr/bin/env python3
"""Hold each grade's and derivative's design file to the main one: the same keys and values, the clocks and
a derivative's layout settings aside, and the bench of a file named with --other-bench."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("main", help="the main design file")
    parser.add_argument("grades", nargs="+", help="design files of the other grades")
    parser.add_argument("--other-bench", nargs="*", default=[],
                        help="design files that give another bench of the same design, such as a power workload's")
    args = parser.parse_args()

    reference = json.load(open(args.main))
    misses = 0
    for path in args.grades + args.other_bench:
        grade = json.load(open(path))
        for key in sorted(set(reference) | set(grade)):
            if key == "clocks":
                continue
            if key == "bench" and path in args.other_bench:
                print(f"{path}: bench {grade[key].get('top')}, runs {' '.join(grade[key].get('plusargs') or [])}")
                continue
            if key == "flow" and isinstance(grade.get(key), dict):
                settings = grade[key].get("settings") or {}
                flow = {name: value for name, value in grade[key].items() if name != "settings"}
                if flow != reference.get(key):
                    print(f"MISS {path}: flow differs from {args.main} beyond its layout settings")
                    misses += 1
                for name, value in settings.items():
                    print(f"{path}: layout setting {name} = {value}")
                continue
            if reference.get(key) != grade.get(key):
                print(f"MISS {path}: {key} differs from {args.main}")
                misses += 1
        ports = [clock.get("port") for clock in grade.get("clocks") or []]
        if ports != [clock.get("port") for clock in reference.get("clocks") or []]:
            print(f"MISS {path}: its clocks are not on the ports of {args.main}")
            misses += 1
        print(f"{path}: checked against {args.main}")
    print("DESIGN FILES PASS" if not misses else f"DESIGN FILES FAIL: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
