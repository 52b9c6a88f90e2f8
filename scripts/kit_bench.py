#!/usr/bin/env python3
# Design testbench on the kit's macro models

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from four_state import kit_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGES_LINE = re.compile(r"summary: .*, (\d+) edges$")
FIGURE_LINE = re.compile(r"FIGURE (\S+) (\S+)$")
ERROR_LINE = re.compile(r"^\s*%?(error|fatal)\b", re.IGNORECASE)


def run_simulation(command, log_path):
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("summary:", "FIGURE ", "BENCH ")) or "FAIL" in line or ERROR_LINE.search(line):
                print("  " + line)
        status = process.wait()
    return status, lines


# A run passes as sign-off's bench check has it: its last line is BENCH PASS, with no BENCH FAIL or error
# report of the simulator (a failed assertion among them), and the simulator ends with exit 0
def judge(status, lines):
    problems = []
    printed = [line for line in lines if line.strip()]
    if not printed or printed[-1] != "BENCH PASS":
        problems.append("last line %r" % (printed[-1] if printed else ""))
    if "BENCH FAIL" in lines:
        problems.append("BENCH FAIL")
    errors = [line for line in lines if ERROR_LINE.search(line)]
    if errors:
        problems.append("%d error lines, the first: %s" % (len(errors), errors[0].strip()))
    if status != 0:
        problems.append("simulator exit %d" % status)
    edges = [int(match.group(1)) for match in map(EDGES_LINE.match, lines) if match]
    figures = [" ".join(match.groups()) for match in map(FIGURE_LINE.match, lines) if match]
    return problems, (edges[-1] if edges else None), figures


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    for number, row in enumerate(rows):
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            text.append(rule)
    text.append(rule)
    return "\n".join("  " + line for line in text)


def main():
    parser = argparse.ArgumentParser(description="Run every line of the design bench's plusargs on the kit's "
                                     "behavioural SRAM models and report each run's result.")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {plusargs}, run from the project root")
    parser.add_argument("--work", default="build/verif/kit-bench", help="folder for the file list and logs")
    arguments = parser.parse_args()

    # List the design, the kit's cell and macro models and the bench
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    sources += kit_models(design["macros"])
    sources += [os.path.join(ROOT, name) for name in bench["files"]]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        print("kit bench: missing sources: %s" % " ".join(missing))
        print("KIT BENCH FAIL")
        return 1
    if bench.get("inc") or design.get("inc"):
        print("kit bench: design.json lists include folders, which this script does not pass")
        print("KIT BENCH FAIL")
        return 1
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    memories = [name for name in sources if "sg13g2_sram" in name]
    print("kit bench: %d sources in %s, the macros from %s" % (len(sources), os.path.relpath(file_list, ROOT),
                                                              os.path.dirname(memories[0])))

    # Add the first clock's period last, as sign-off does
    period = design["clocks"][0]["period_ns"]
    results = []
    for number, plusargs in enumerate(bench["plusargs"]):
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        log_path = os.path.join(work, "run%02d_%s.log" % (number, name.replace(",", "_").replace("=", "-")))
        command = arguments.simulator.format(files=shlex.quote(file_list), top=bench["top"],
                                             plusargs="%s +period_ns=%s" % (plusargs, period))
        print("kit bench: run %d of %d, %s" % (number + 1, len(bench["plusargs"]), name))
        began = time.time()
        status, lines = run_simulation(command, log_path)
        seconds = time.time() - began
        problems, edges, figures = judge(status, lines)
        for problem in problems:
            print("  MISS: " + problem)
        verdict = "FAIL" if problems else "PASS"
        print("  %s: %s, %s edges, %.1f s, log %s" % (name, verdict, edges if edges is not None else "no",
                                                      seconds, os.path.relpath(log_path, ROOT)))
        results.append((name, verdict, edges, figures, seconds))

    # Table of the runs
    rows = [("run", "result", "edges", "figures", "seconds")]
    for name, verdict, edges, figures, seconds in results:
        rows.append((name, verdict, "-" if edges is None else edges, ", ".join(figures) or "-", "%.1f" % seconds))
    print("kit bench: runs on the kit's macro models")
    print(table(rows))
    failed = [result for result in results if result[1] != "PASS"]
    print("kit bench: %d passed, %d failed, %.1f s in the simulator" % (len(results) - len(failed), len(failed),
                                                                       sum(result[4] for result in results)))
    print("KIT BENCH %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
