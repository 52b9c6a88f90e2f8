#!/usr/bin/env python3
# Scan chain flush on the stitched netlist

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "vpa_scan_shift_tb"
BENCH = "tb/vpa_scan_shift_tb.sv"
CHAINS = 8


def read_chains(report):
    lengths = {}
    with open(report) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) length (\d+) first (\S+) last (\S+)$", line.strip())
            if not match:
                raise ValueError("unparsed line in %s: %s" % (report, line.strip()))
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError("%s lists chains %s, not 0 to %d" % (report, sorted(lengths), CHAINS - 1))
    return lengths


def count_scan_flops(netlist):
    count = 0
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"\s*sg13g2_sdf\w+\s", line):
                count += 1
    return count


def kit_models(macros):
    libraries = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(libraries, "sg13g2_stdcell", "verilog")
    memories = os.path.join(libraries, "sg13g2_sram", "verilog")
    files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
             os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    return files + [os.path.join(memories, macro + ".v") for macro in macros]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the stitched "
                                     "netlist and check that it comes out after the chain's length.")
    parser.add_argument("--netlist", required=True, help="Verilog netlist written from the placed layout")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {plusargs}, run from the project root")
    parser.add_argument("--work", default="build/verif/scan", help="folder for the file list and log")
    arguments = parser.parse_args()

    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)

    # Read the chains and count the scan flops
    try:
        lengths = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        print("scan shift: %s" % error)
        print("0 passed, %d failed" % CHAINS)
        return 1
    if not os.path.isfile(arguments.netlist):
        print("scan shift: no netlist %s" % arguments.netlist)
        print("0 passed, %d failed" % CHAINS)
        return 1
    flops = count_scan_flops(arguments.netlist)
    total = sum(lengths.values())
    print("scan shift: %d chains of %s flops, %d in all; the netlist holds %d scan flops"
          % (CHAINS, "/".join(str(lengths[chain]) for chain in range(CHAINS)), total, flops))
    if flops != total:
        print("scan shift: FAIL, %d scan flops are on no reported chain" % (flops - total))

    # List the sources
    with open(os.path.join(ROOT, "design.json")) as handle:
        macros = json.load(handle)["macros"]
    sources = kit_models(macros) + [os.path.abspath(arguments.netlist), os.path.join(ROOT, BENCH)]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    # Run the shift and echo its progress
    plusargs = " ".join("+length%d=%d" % (chain, lengths[chain]) for chain in range(CHAINS))
    command = arguments.simulator.format(files=shlex.quote(file_list), top=TOP, plusargs=plusargs)
    print("scan shift: %s" % command)
    log_name = os.path.join(work, "sim.log")
    lines = []
    with open(log_name, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if re.match(r"(scan flush|shift cycle|chain \d+:|FAIL)", line) or "rror" in line:
                print("  " + line)
        status = process.wait()

    # Count the chains that passed, from the bench's own lines
    passed = 0
    failed = 0
    seen = set()
    for line in lines:
        match = re.match(r"chain (\d+): length (\d+), .*: (pass|FAIL)$", line)
        if match:
            seen.add(int(match.group(1)))
            if match.group(3) == "pass":
                passed += 1
            else:
                failed += 1
    missing = CHAINS - len(seen)
    if missing:
        print("scan shift: %d chains without a result in %s" % (missing, os.path.relpath(log_name, ROOT)))
        for line in lines[-10:]:
            print("  " + line)
    if status != 0:
        print("scan shift: simulator exit %d" % status)
    print("%d passed, %d failed" % (passed, failed + missing))
    return 0 if status == 0 and passed == CHAINS and flops == total else 1


if __name__ == "__main__":
    sys.exit(main())
