#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "vpa_four_state_tb"
BENCH = "tb/vpa_four_state_tb.sv"


def kit_models(macros):
    libraries = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(libraries, "sg13g2_stdcell", "verilog")
    memories = os.path.join(libraries, "sg13g2_sram", "verilog")
    files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
             os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += [os.path.join(memories, macro + ".v") for macro in macros]
    return files


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL from unknown state and check that "
                                     "in_ready, out_valid and scan_out are known once reset has acted.")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} (a file list) and {top}, run from the project root")
    parser.add_argument("--work", default="build/verif/four_state", help="folder for the file list and log")
    parser.add_argument("--rtl", help="take the design's files from this folder instead")
    arguments = parser.parse_args()

    # List the sources
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = []
    for name in design["files"]:
        if arguments.rtl:
            name = os.path.join(arguments.rtl, os.path.basename(name))
        sources.append(os.path.abspath(os.path.join(ROOT, name)))
    sources += kit_models(design["macros"])
    sources.append(os.path.join(ROOT, BENCH))
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        print("four-state: missing sources: %s" % " ".join(missing))
        print("four-state: FAIL")
        return 1

    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    print("four-state: %d sources listed in %s" % (len(sources), os.path.relpath(file_list, ROOT)))

    # Run the simulation and echo its progress
    command = arguments.simulator.format(files=shlex.quote(file_list), top=TOP)
    print("four-state: %s" % command)
    log_name = os.path.join(work, "sim.log")
    lines = []
    with open(log_name, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("[") or "FOUR-STATE" in line or "edges checked" in line or "rror" in line:
                print("  " + line.rstrip("\n"))
        status = process.wait()

    # Judge by the exit status and the bench's verdict line
    verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
    passed = status == 0 and verdicts == ["FOUR-STATE PASS"]
    if not verdicts:
        print("four-state: no verdict line in %s" % os.path.relpath(log_name, ROOT))
        for line in lines[-15:]:
            print("  " + line)
    print("four-state: simulator exit %d, %s" % (status, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
