#!/usr/bin/env python3
# Clock gate enable counts

import argparse
import json
import os
import re
import shlex
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from vpa_model import (Runner, Vpa, LANES, field, read_stimulus, KIND_RESET, KIND_RESET_AFTER, OP_VOP,  # noqa: E402
                       OP_SAD, OP_SINIT, OP_SETL, OP_SETG, OP_END)
from enable_counts import (EnableModel, Trace, kit_models, program_cut, run_simulation, table,  # noqa: E402
                           indent)

TOP = "vpa_gate_test_tb"
BENCH = "tb/vpa_gate_tb.sv"
# The memory test's port and clock gates, which must stay shut in every functional run
TEST_BENCH = "tb/vpa_gate_test_tb.sv"
TEST_LINE = re.compile(r"TEST GATES edges enabled (\d+) clock (\d+) unknown (\d+)$")
TEST_FIELDS = ('enabled', 'clock', 'unknown')

# Edges of one memory test that start from a TEST header (block specification, Memory self-test): the
# port select and the BIST clock from h + 3 to h + 13,315 at each of the eight macros, 26 operations a
# word (256 words in six macros, 64 in the two current macros), the controller's gate from h + 2 to
# h + 13,317, and a capture of each read (13 a word) at the bank, coefficient and current registers
TEST_SELECT_EDGES = 13313 * 8
TEST_ENABLE_EDGES = 26 * (6 * 256 + 2 * 64)
TEST_GATE_EDGES = 13313 * 8 + 13316
TEST_CAPTURES = {"bank0": 13 * 256, "bank1": 13 * 256, "bank2": 13 * 256, "bank3": 13 * 256, "coef": 13 * 256,
                 "current0": 13 * 64}


def memory_tests(stimulus):
    """Well-formed TEST headers of a stimulus: marker, type 8, no payload, last beat."""
    count = 0
    for kind, data in stimulus:
        if kind == 0x01 and data >> 112 == 0x5650 and (data >> 104) & 0xFF == 8 and (data >> 96) & 0xFF == 0:
            count += 1
    return count
LANE_GATES = tuple("lane%d" % lane for lane in range(LANES))
MOTION_GATES = ("motion0", "motion1")
BANK_GATES = ("bank0", "bank1", "bank2", "bank3")
CURRENT_GATES = ("current0", "current1")
UNSTALLED_GATES = ("sinit", "east")
GATES = LANE_GATES + MOTION_GATES + ("search", "coef") + BANK_GATES + CURRENT_GATES + UNSTALLED_GATES

RULES = {
    "search": "SINIT issuing or in its four registers",
    "coef": "VOP with B not immediate, one edge after issue",
    "sinit": "every unstalled edge",
    "east": "every unstalled edge",
}
for name in LANE_GATES:
    RULES[name] = "VOP issuing, and the next unstalled edge"
for name in MOTION_GATES:
    RULES[name] = "SAD issuing, and the next unstalled edge"
for number, name in enumerate(BANK_GATES):
    RULES[name] = "VOP or SAD reading bank %d, one edge after issue" % number
for name in CURRENT_GATES:
    RULES[name] = "SAD, one edge after issue"

# Search reset pipeline: the issue register and stages M1 to M3 behind the issuing slot
SEARCH_REGISTERS = 4


# Loads of one program as (position, gate, rule) triples. A position counts the edges at which the sequencer
# advances, from 0 at the first fetch, and a command in slot s issues at position s + 2. Registers that load
# for two operations at one edge are counted once.
def gate_events(fetches):
    loads = {gate: {} for gate in GATES}
    slot = 0
    for address, word, dropped, window in fetches:
        opcode = field(word, 47, 44)
        issue = slot + 2

        if opcode == OP_VOP:
            for gate in LANE_GATES:
                loads[gate].setdefault(issue, "VOP")
                loads[gate].setdefault(issue + 1, "after VOP")
            for gate in BANK_GATES:
                loads[gate].setdefault(issue + 1, "VOP")
            if field(word, 34, 33) != 2:
                loads["coef"].setdefault(issue + 1, "VOP")
        elif opcode == OP_SAD:
            dx = window & 0x1E
            for gate in MOTION_GATES:
                loads[gate].setdefault(issue, "SAD")
                loads[gate].setdefault(issue + 1, "after SAD")
            for bank, gate in enumerate(BANK_GATES):
                if (dx >> 3) & 3 != (bank + 1) % 4:
                    loads[gate].setdefault(issue + 1, "SAD")
            for gate in CURRENT_GATES:
                loads[gate].setdefault(issue + 1, "SAD")
        elif opcode == OP_SINIT:
            for stage in range(SEARCH_REGISTERS + 1):
                loads["search"].setdefault(issue + stage, "SINIT")

        flush = (opcode == OP_SETL and field(word, 43, 42) != 3) or opcode in (OP_SETG, OP_END)
        if opcode == OP_END:
            break
        slot += 3 if flush else 1

    events = []
    for gate in GATES:
        events += [(position, gate, rule) for position, rule in sorted(loads[gate].items())]
    return events


# Model that lists each program's gate loads in place of its macro reads
class GateModel(EnableModel):
    def run(self, address):
        self.fetches = []
        Vpa.run(self, address)
        program = self.programs[-1]
        program["start"] = address
        program["events"] = gate_events(self.fetches)
        program["beat"] = len(self.beat_log) - 1
        self.fetches = None


class GateTrace(Trace):
    def __init__(self, path):
        self.unknown_gates = []
        super().__init__(path)

    def read_line(self, words):
        if words[0] == "unknown" and len(words) == 5 and words[2] in GATES and words[3] == "enable":
            self.unknown_gates.append((int(words[1]), words[2]))
        else:
            super().read_line(words)


# No gated register loads after edge t0 + 2 of a reset, when the block reset reaches the flops, or from t0
# with the test bypass, where rst_n reaches them before t0
def gate_cutoffs(trace, test_mode):
    return [edge if test_mode else edge + 3 for edge in trace.resets]


def gate_faults(trace, test_mode):
    cutoff = gate_cutoffs(trace, test_mode)
    if not cutoff:
        return ["record has no reset"]
    faults = []
    for edge, gate in trace.unknown_gates:
        if edge >= cutoff[0]:
            faults.append("unknown enable of %s at edge %d" % (gate, edge))
    for line in trace.mismatches:
        faults.append("gated clock and enable differ: " + line)
    return faults


# Expected counts of one run, from the case and the bench's timing record
def expected_counts(stimulus, trace, test_mode):
    runner = Runner(strict=False)
    model = GateModel()
    runner.model = model
    lines = []
    for kind, data in stimulus:
        lines.append((kind, len(model.beat_log)))
        runner.step(kind, data)
        if runner.finished:
            break

    # Match the stimulus to the record
    if len(trace.transfers) != len(model.beat_log):
        raise ValueError("record has %d west transfers, the case %d beats" % (len(trace.transfers),
                                                                             len(model.beat_log)))
    resets = [index for index, (kind, _) in enumerate(lines) if kind in (KIND_RESET, KIND_RESET_AFTER)]
    if len(trace.resets) != len(resets) + 1:
        raise ValueError("record has %d resets, the case %d and the power-on reset" % (len(trace.resets),
                                                                                     len(resets)))
    cutoff = gate_cutoffs(trace, test_mode)

    # Loads of every program, a program cut by a reset up to the reset's cutoff
    counts = {gate: 0 for gate in GATES}
    notes = []
    problems = []
    for program in model.programs:
        events = program["events"]
        if program.get("cut"):
            kept, problem = program_cut(program, lines, trace, cutoff)
            if problem:
                problems.append(problem)
                continue
            notes.append("program at %d cut after %d of its %d gate loads" % (program["start"], len(kept),
                                                                           len(events)))
            events = kept
        for _, gate, _ in events:
            counts[gate] += 1

    # Registers clocked on every edge without the stall, reset included
    unstalled = sum(1 for edge in range(1, trace.edges + 1)
                    if edge not in trace.stalls and edge not in trace.unknown_stalls)
    for gate in UNSTALLED_GATES:
        counts[gate] = unstalled
    notes.append("%d programs, %d of %d edges without the stall" % (len(model.programs), unstalled, trace.edges))
    return counts, notes, problems


def read_counts(lines):
    counts = {}
    summary = None
    for line in lines:
        match = re.match(r"GATE (\S+) enabled (\d+)$", line)
        if match and match.group(1) in GATES:
            counts[match.group(1)] = int(match.group(2))
        elif line.startswith("GATE edges"):
            summary = line
    return counts, summary


# Run one line of the bench's plusargs and compare its counts
def check_run(number, plusargs, simulator, file_list, work):
    options = dict(word[1:].split("=", 1) for word in plusargs.split() if "=" in word)
    name = "run%02d_%s" % (number, "_".join(options.values()))
    trace_path = os.path.join(work, name + ".trace")
    log_path = os.path.join(work, name + ".log")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    command = simulator.format(files=shlex.quote(file_list), top=TOP,
                               plusargs="%s +gate_trace=%s" % (plusargs, shlex.quote(trace_path)))
    print("gate counts: run %d, %s" % (number, plusargs))
    began = time.time()
    status, lines = run_simulation(command, log_path)
    seconds = time.time() - began
    counted, summary = read_counts(lines)
    print("  %s, %.1f s, log %s" % (summary or "no counts", seconds, os.path.relpath(log_path, ROOT)))

    # A run is compared only when the bench passed and every count is in its log
    problems = []
    faults = []
    if status != 0:
        problems.append("simulator exit %d" % status)
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        problems.append("bench verdict %s" % (" ".join(verdicts) or "missing"))
    if len(counted) != len(GATES):
        problems.append("counts of %d of %d gates in the log" % (len(counted), len(GATES)))
    test_mode = options.get("mode") == "test"
    trace = None
    try:
        trace = GateTrace(trace_path)
        faults = gate_faults(trace, test_mode)
    except Exception as error:
        problems.append("%s: %s" % (type(error).__name__, error))
    expected = None
    if trace and not problems:
        try:
            stimulus = read_stimulus(os.path.join(ROOT, "tests", "cases", options["test"] + ".stim"))
            expected, notes, more = expected_counts(stimulus, trace, test_mode)
            # Each memory test loads the capture registers once for each of its reads
            for gate, loads in TEST_CAPTURES.items():
                expected[gate] += memory_tests(stimulus) * loads
            problems += more
            for note in notes:
                print("  " + note)
        except Exception as error:
            expected = None
            problems.append("%s: %s" % (type(error).__name__, error))

    # Table of the run
    rows = [("gate", "rule", "expected", "counted", "result")]
    differing = []
    for gate in GATES:
        if expected is None:
            rows.append((gate, RULES[gate], "-", counted.get(gate, "-"), "not compared"))
            continue
        same = expected[gate] == counted[gate]
        if not same:
            differing.append(gate)
        rows.append((gate, RULES[gate], expected[gate], counted[gate], "match" if same else "DIFFERS"))
    print(indent(table(rows)))
    for fault in faults[:10]:
        print("  FAULT: " + fault)
    if len(faults) > 10:
        print("  FAULT: %d more in %s" % (len(faults) - 10, os.path.relpath(trace_path, ROOT)))
    # The memory test's gates open only in its tests, for the edges of the schedule
    tests = memory_tests(read_stimulus(os.path.join(ROOT, "tests", "cases", options["test"] + ".stim")))
    planned = {"enabled": tests * TEST_GATE_EDGES, "clock": tests * TEST_GATE_EDGES, "unknown": 0}
    test_counts = [TEST_LINE.match(line) for line in lines]
    test_counts = [match for match in test_counts if match]
    if len(test_counts) != 1:
        problems.append("test gates line %s in the log" % ("missing" if not test_counts else "repeated"))
    else:
        values = dict(zip(TEST_FIELDS, (int(value) for value in test_counts[0].groups())))
        print("  test gates, %d memory tests: " % tests
              + ", ".join("%s on %d edges (%d planned)" % (field, values[field], planned[field])
                          for field in TEST_FIELDS))
        for field in TEST_FIELDS:
            if values[field] != planned[field]:
                faults.append("test gates: %s on %d edges, %d planned for %d memory tests" % (
                    field, values[field], planned[field], tests))
    for problem in problems:
        print("  MISS: " + problem)
    verdict = "FAIL" if differing or faults else "MISS" if problems else "PASS"
    print("  run %d %s: %s" % (number, plusargs, verdict))
    return {"number": number, "plusargs": plusargs, "seconds": seconds, "counted": counted, "expected": expected,
            "differing": differing, "faults": faults, "verdict": verdict}


def total(counts):
    return sum(counts.values()) if counts and len(counts) == len(GATES) else "-"


def main():
    parser = argparse.ArgumentParser(description="Count the enabled edges of each clock gate of the top in every "
                                     "bench run and compare them with the counts of the power plan's rules.")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {plusargs}, run from the project root")
    parser.add_argument("--rtl", default="rtl", help="folder of the design's files")
    parser.add_argument("--work", default="build/verif/gate", help="folder for the file list, logs and records")
    parser.add_argument("--run", action="append", metavar="PLUSARGS",
                        help="plusargs of a run in place of the bench's list; may be repeated")
    parser.add_argument("--also", action="append", default=[], metavar="PLUSARGS",
                        help="plusargs of a run after the bench's list, for a case that the list cannot hold")
    arguments = parser.parse_args()

    # List the sources
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.abspath(os.path.join(ROOT, arguments.rtl, os.path.basename(name))) for name in design["files"]]
    sources += kit_models(design["macros"])
    sources += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    sources.append(os.path.join(ROOT, BENCH))
    sources.append(os.path.join(ROOT, TEST_BENCH))
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        print("gate counts: missing sources: %s" % " ".join(missing))
        print("GATE COUNTS FAIL")
        return 1
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    print("gate counts: RTL from %s, %d sources listed in %s" % (arguments.rtl, len(sources),
                                                                os.path.relpath(file_list, ROOT)))

    runs = arguments.run or design["bench"]["plusargs"] + arguments.also
    if not runs:
        print("gate counts: no runs listed")
        print("GATE COUNTS FAIL")
        return 1
    results = [check_run(number, plusargs, arguments.simulator, file_list, work)
               for number, plusargs in enumerate(runs)]

    # Totals of every run
    rows = [("run", "expected", "counted", "gates differing", "faults", "result")]
    for result in results:
        rows.append(("%d %s" % (result["number"], result["plusargs"]), total(result["expected"]),
                     total(result["counted"]),
                     " ".join(result["differing"]) or ("none" if result["expected"] else "not compared"),
                     len(result["faults"]), result["verdict"]))
    print("gate counts: summary")
    print(indent(table(rows)))

    # Counts by gate, with the expected count beside one that differs
    rows = [("gate",) + tuple(str(result["number"]) for result in results)]
    for gate in GATES:
        cells = []
        for result in results:
            counted = result["counted"]
            expected = result["expected"]
            if gate not in counted:
                cells.append("-")
            elif expected is None:
                cells.append("%d (?)" % counted[gate])
            elif expected[gate] != counted[gate]:
                cells.append("%d (%d)" % (counted[gate], expected[gate]))
            else:
                cells.append(str(counted[gate]))
        rows.append((gate,) + tuple(cells))
    print("gate counts: enabled edges by run, with the expected count in parentheses where it differs")
    print(indent(table(rows)))

    # Verdict
    failed = [result for result in results if result["verdict"] != "PASS"]
    seconds = sum(result["seconds"] for result in results)
    print("gate counts: %d passed, %d failed, %.0f s in the simulator" % (len(results) - len(failed), len(failed),
                                                                          seconds))
    print("GATE COUNTS %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
