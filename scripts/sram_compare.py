#!/usr/bin/env python3
# SRAM model compare

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
KIT_CORE = os.path.join(KIT, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
SIGNOFF = os.path.join(ROOT, "signoff", "vpa_common.toml")
DRIVER = os.path.join(ROOT, "tb", "vpa_sram_compare.sv")
SIZES = ("256x64", "64x64", "256x32", "256x48")

# The project's macros on the kit's core, and the kit's macros on the project's core
TOPS = (
    ("vpa_sram_compare_tb", "tb/vpa_sram_compare_tb.sv", "project macros against the kit's core"),
    ("vpa_sram_compare_kit_tb", "tb/vpa_sram_compare_kit_tb.sv", "kit macros against the project's core"),
)

SIZE_LINE = re.compile(r"SIZE (\S+) seed (\d+): (\d+) cycles, (\d+) operations, (\d+) misses")
ERROR_LINE = re.compile(r"^\s*%?(error|fatal)\b", re.IGNORECASE)
SHOWN = re.compile(r"^(SIZE |MISS |SRAM COMPARE |\S+ seed \d+: )")

# Line of the project core that stores a written word, and the damage added behind it
STORE_LINE = "    stored = (old & ~bits) | (value & bits);\n"
DAMAGE_LINE = "    stored[0] = old[0];\n"


# Model files that sign-off names for each macro, with the one file that all four share as the core
def project_models(macros):
    with open(SIGNOFF, "rb") as handle:
        entries = {entry["name"]: entry["model"] for entry in tomllib.load(handle).get("macro", [])}
    missing = [macro for macro in macros if macro not in entries]
    if missing:
        raise ValueError("%s names no model for %s" % (os.path.relpath(SIGNOFF, ROOT), " ".join(missing)))
    shared = set.intersection(*(set(entries[macro]) for macro in macros))
    if len(shared) != 1:
        raise ValueError("the macro models share %d files, not one core" % len(shared))
    core = shared.pop()
    wrappers = []
    for macro in macros:
        wrappers += [name for name in entries[macro] if name != core]
    return core, wrappers


def damaged_copy(core, work):
    with open(core) as handle:
        text = handle.read()
    if text.count(STORE_LINE) != 1:
        raise ValueError("%s holds the store line %d times, not once" % (os.path.relpath(core, ROOT),
                                                                        text.count(STORE_LINE)))
    folder = os.path.join(work, "damaged")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(core))
    with open(path, "w") as handle:
        handle.write(text.replace(STORE_LINE, STORE_LINE + DAMAGE_LINE))
    return path


def run_simulation(command, log_path):
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        shown_misses = 0
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith("MISS "):
                shown_misses += 1
                if shown_misses > 4:
                    continue
            if SHOWN.match(line) or ERROR_LINE.search(line):
                print("  " + line)
        status = process.wait()
    return status, lines


# Judge one run: PASS, FAIL with misses, or ERROR where the run cannot be judged
def judge(status, lines):
    sizes = {}
    problems = []
    for line in lines:
        match = SIZE_LINE.match(line)
        if match:
            sizes[match.group(1)] = tuple(int(value) for value in match.group(3, 4, 5))
    absent = [size for size in SIZES if size not in sizes]
    if absent:
        problems.append("no summary of %s" % " ".join(absent))
    verdicts = [line for line in lines if line.startswith("SRAM COMPARE ")]
    errors = [line for line in lines if ERROR_LINE.search(line)]
    misses = sum(figures[2] for figures in sizes.values())
    if misses:
        if verdicts != ["SRAM COMPARE FAIL"] or status == 0:
            problems.append("misses counted, but verdict %s and exit %d" % (" ".join(verdicts) or "missing", status))
        return "FAIL", sizes, problems
    if status != 0:
        problems.append("simulator exit %d" % status)
    if verdicts != ["SRAM COMPARE PASS"]:
        problems.append("verdict %s" % (" ".join(verdicts) or "missing"))
    if errors:
        problems.append("%d error lines, the first: %s" % (len(errors), errors[0].strip()))
    return ("ERROR" if problems else "PASS"), sizes, problems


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
    parser = argparse.ArgumentParser(description="Drive the kit's behavioural SRAM models and the project's macro "
                                     "models with the same random sequences and compare A_DOUT at every cycle.")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {plusargs}, run from the project root")
    parser.add_argument("--work", default="build/verif/sram-compare", help="folder for the file lists and logs")
    parser.add_argument("--seeds", default="1,2,3,4", help="seeds of the sequences, separated by commas")
    parser.add_argument("--damage", action="store_true",
                        help="compare a copy of the project's core that drops bit 0 of every write, which must fail")
    arguments = parser.parse_args()
    seeds = [int(seed) for seed in arguments.seeds.split(",")]
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    label = "sram compare%s" % (", damaged core" if arguments.damage else "")

    # List the sources of both tops
    with open(os.path.join(ROOT, "design.json")) as handle:
        macros = json.load(handle)["macros"]
    try:
        core, wrappers = project_models(macros)
        core = os.path.join(ROOT, core)
        wrappers = [os.path.join(ROOT, name) for name in wrappers]
        kit_wrappers = [os.path.join(KIT, macro + ".v") for macro in macros]
        sources = [core] + wrappers + kit_wrappers + [KIT_CORE, DRIVER] + [os.path.join(ROOT, top[1]) for top in TOPS]
        missing = [name for name in sources if not os.path.isfile(name)]
        if missing:
            raise ValueError("missing sources: %s" % " ".join(missing))
        if arguments.damage:
            core = damaged_copy(core, work)
            print("%s: %s with bit 0 of every write dropped" % (label, os.path.relpath(core, ROOT)))
    except (OSError, ValueError, KeyError) as error:
        print("%s: %s" % (label, error))
        print("SRAM COMPARE ERROR")
        return 1
    lists = {
        "vpa_sram_compare_tb": [core] + wrappers + [KIT_CORE],
        "vpa_sram_compare_kit_tb": [KIT_CORE] + kit_wrappers + [core],
    }
    print("%s: kit models from %s" % (label, KIT))

    # Run every seed on both tops
    results = []
    for top, bench, title in TOPS:
        file_list = os.path.join(work, top + ".f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(lists[top] + [DRIVER, os.path.join(ROOT, bench)]) + "\n")
        for seed in seeds:
            command = arguments.simulator.format(files=shlex.quote(file_list), top=top, plusargs="+seed=%d" % seed)
            log_path = os.path.join(work, "%s_seed%d.log" % (top, seed))
            print("%s: %s, seed %d" % (label, title, seed))
            began = time.time()
            status, lines = run_simulation(command, log_path)
            seconds = time.time() - began
            verdict, sizes, problems = judge(status, lines)
            for problem in problems:
                print("  MISS: " + problem)
            print("  %s seed %d: %s, %.1f s, log %s" % (top, seed, verdict, seconds, os.path.relpath(log_path, ROOT)))
            results.append({"top": top, "seed": seed, "verdict": verdict, "sizes": sizes, "problems": problems,
                            "seconds": seconds})

    # Totals by size over every run
    rows = [("size", "runs", "cycles", "operations", "misses")]
    for size in SIZES:
        figures = [result["sizes"][size] for result in results if size in result["sizes"]]
        rows.append((size, len(figures), sum(f[0] for f in figures), sum(f[1] for f in figures),
                     sum(f[2] for f in figures)))
    print("%s: totals by size" % label)
    print(table(rows))
    seconds = sum(result["seconds"] for result in results)

    # A damaged core must fail every run, in every size, by misses
    if arguments.damage:
        caught = [result for result in results if result["verdict"] == "FAIL" and not result["problems"]
                  and all(result["sizes"].get(size, (0, 0, 0))[2] > 0 for size in SIZES)]
        print("%s: %d of %d runs fail with misses in all four sizes, %.1f s in the simulator" % (
            label, len(caught), len(results), seconds))
        seen = len(caught) == len(results)
        print("SRAM COMPARE FAULT %s" % ("SEEN" if seen else "MISSED"))
        return 0 if seen else 1

    passed = [result for result in results if result["verdict"] == "PASS"]
    print("%s: %d passed, %d failed, %.1f s in the simulator" % (label, len(passed), len(results) - len(passed),
                                                                 seconds))
    print("SRAM COMPARE %s" % ("PASS" if len(passed) == len(results) else "FAIL"))
    return 0 if len(passed) == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
