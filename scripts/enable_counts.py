#!/usr/bin/env python3
# SRAM macro enable counts

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from vpa_model import (Runner, Vpa, field, read_stimulus, KIND_START, KIND_SYNC, KIND_RESET,  # noqa: E402
                       KIND_RESET_AFTER, TYPE_COEF_LOAD, TYPE_CMD_LOAD, TYPE_WIN_LOAD, TYPE_CUR_LOAD, OP_VOP, OP_SAD,
                       OP_SETL, OP_SETG, OP_END, GENERATOR_WINDOW)

TOP = "vpa_enable_test_tb"
BENCH = "tb/vpa_enable_tb.sv"
# The memory test's port and clock gates, which must stay shut in every functional run
TEST_BENCH = "tb/vpa_enable_test_tb.sv"
TEST_LINE = re.compile(r"TEST PORT edges select (\d+) enable (\d+) clock (\d+) unknown (\d+)$")
TEST_FIELDS = ('select', 'enable', 'clock', 'unknown')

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
MACROS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_cur0", "u_cur1", "u_coef", "u_cmd")

# Words of a payload beat, one a write cycle
BEAT_WRITES = {
    TYPE_WIN_LOAD: 1,
    TYPE_CUR_LOAD: 1,
    TYPE_CMD_LOAD: 2,
    TYPE_COEF_LOAD: 4,
}


def beat_macros(packet_type, index):
    if packet_type == TYPE_WIN_LOAD:
        return ("u_bank0", "u_bank1") if index % 2 == 0 else ("u_bank2", "u_bank3")
    if packet_type == TYPE_CUR_LOAD:
        return ("u_cur0", "u_cur1")
    if packet_type == TYPE_CMD_LOAD:
        return ("u_cmd",)
    return ("u_coef",)


def empty_counts():
    return {macro: 0 for macro in MACROS}


def kit_models(macros):
    libraries = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(libraries, "sg13g2_stdcell", "verilog")
    memories = os.path.join(libraries, "sg13g2_sram", "verilog")
    files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
             os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += [os.path.join(memories, macro + ".v") for macro in macros]
    return files


# Next address from a loop end, with the loop state left as it is
def peek_next(loops, address):
    for level in loops:
        if level.end != address:
            continue
        if level.index < level.count - 1:
            return level.start
    return (address + 1) % 256


# Model that lists the fetches, issued reads and writes of the run
class EnableModel(Vpa):
    def __init__(self):
        self.beat_log = []
        self.fetches = None
        super().__init__(strict=False)

    def west(self, data, last):
        entry = {"state": self.decoder, "writes": None, "start": False}
        self.beat_log.append(entry)
        programs = len(self.programs)
        super().west(data, last)
        entry["start"] = len(self.programs) > programs

    def write_payload(self, data):
        self.beat_log[-1]["writes"] = (self.packet_type, self.packet_index)
        super().write_payload(data)

    # Every executed command is read here once, before it acts
    def command_word(self, address):
        word = super().command_word(address)
        if self.fetches is not None:
            window = self.generators[GENERATOR_WINDOW].address(field(word, 39, 27))
            self.fetches.append((address, word, peek_next(self.loops, address), window))
        return word

    def run(self, address):
        self.fetches = []
        super().run(address)
        self.programs[-1]["start"] = address
        self.programs[-1]["events"] = program_events(self.fetches)
        self.programs[-1]["beat"] = len(self.beat_log) - 1
        self.fetches = None


# Reads of one program as (position, macro, rule) triples, with no macro where a rule leaves a read out. The
# position counts the edges at which the sequencer advances, from 0 at the first fetch: a command in slot s
# is fetched at position s and issues at s + 2, and the fetch dropped behind a SETL, SETG or END in slot s
# is at s + 1.
def program_events(fetches):
    events = []
    slot = 0
    previous = None
    flushed = True
    for address, word, dropped, window in fetches:
        opcode = field(word, 47, 44)
        if flushed or address != previous:
            events.append((slot, "u_cmd", "fetch"))
        else:
            events.append((slot, None, "fetch held"))
        previous = address
        flushed = False

        if opcode == OP_VOP:
            for macro in ("u_bank0", "u_bank1", "u_bank2", "u_bank3"):
                events.append((slot + 2, macro, "VOP"))
            if field(word, 34, 33) != 2:
                events.append((slot + 2, "u_coef", "VOP"))
            else:
                events.append((slot + 2, None, "VOP immediate"))
        elif opcode == OP_SAD:
            dx = window & 0x1E
            for bank in range(4):
                if (dx >> 3) & 3 != (bank + 1) % 4:
                    events.append((slot + 2, "u_bank%d" % bank, "SAD"))
                else:
                    events.append((slot + 2, None, "SAD bank %d unread" % bank))
            events.append((slot + 2, "u_cur0", "SAD"))
            events.append((slot + 2, "u_cur1", "SAD"))

        flush = (opcode == OP_SETL and field(word, 43, 42) != 3) or opcode in (OP_SETG, OP_END)
        if flush:
            if dropped != previous:
                events.append((slot + 1, "u_cmd", "dropped fetch"))
            else:
                events.append((slot + 1, None, "dropped fetch held"))
            previous = dropped
            flushed = True
        if opcode == OP_END:
            break
        slot += 3 if flush else 1
    return events


class Trace:
    def __init__(self, path):
        self.transfers = []
        self.resets = []
        self.stalls = set()
        self.unknown_enables = []
        self.unknown_stalls = set()
        self.mismatches = []
        self.edges = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                try:
                    self.read_line(words)
                except (ValueError, IndexError):
                    raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
        if self.edges is None:
            raise ValueError("%s has no closing edge count" % path)

    def read_line(self, words):
        if words[0] == "transfer" and len(words) == 2:
            self.transfers.append(int(words[1]))
        elif words[0] == "reset" and len(words) == 2:
            self.resets.append(int(words[1]))
        elif words[0] == "stall" and len(words) == 3:
            self.stalls.update(range(int(words[1]), int(words[2]) + 1))
        elif words[0] == "unknown" and len(words) == 4 and words[2] == "stall":
            self.unknown_stalls.add(int(words[1]))
        elif words[0] == "unknown" and len(words) == 7 and words[2] in MACROS:
            self.unknown_enables.append((int(words[1]), words[2]))
        elif words[0] == "mismatch":
            self.mismatches.append(" ".join(words))
        elif words[0] == "edges" and len(words) == 2:
            self.edges = int(words[1])
        else:
            raise ValueError(words[0])


# Expected counts of one run, from the case and the bench's timing record
def expected_counts(stimulus, trace, test_mode):
    runner = Runner(strict=False)
    model = EnableModel()
    runner.model = model
    lines = []
    for kind, data in stimulus:
        lines.append((kind, len(model.beat_log)))
        runner.step(kind, data)
        if runner.finished:
            break

    # Match the stimulus to the record
    problems = []
    if len(trace.transfers) != len(model.beat_log):
        raise ValueError("record has %d west transfers, the case %d beats" % (len(trace.transfers),
                                                                             len(model.beat_log)))
    reset_lines = reset_indices(lines)
    if len(trace.resets) != len(reset_lines) + 1:
        raise ValueError("record has %d resets, the case %d and the power-on reset" % (len(trace.resets),
                                                                                     len(reset_lines)))

    cutoff = reset_cutoffs(trace, test_mode)

    reads = empty_counts()
    writes = empty_counts()
    left_out = {}
    notes = []

    # Every write of the case, then take off those that a reset stopped
    for entry in model.beat_log:
        if entry["writes"]:
            packet_type, index = entry["writes"]
            for macro in beat_macros(packet_type, index):
                writes[macro] += BEAT_WRITES[packet_type]
    for number, line_index in enumerate(reset_lines, 1):
        lost, problem = writes_stopped(lines, line_index, model, trace, cutoff[number])
        if problem:
            problems.append(problem)
        for macro, count in lost.items():
            writes[macro] -= count
        if any(lost.values()):
            notes.append("reset %d (t0 %d) stopped %s" % (number, trace.resets[number],
                                                           ", ".join("%d %s" % (count, macro)
                                                                     for macro, count in lost.items() if count)))

    # Reads of every program, a program cut by a reset up to the reset's cutoff
    for program in model.programs:
        events = program["events"]
        if program.get("cut"):
            kept, problem = program_cut(program, lines, trace, cutoff)
            if problem:
                problems.append(problem)
                continue
            done = sum(1 for event in kept if event[1])
            notes.append("program at %d cut after %d of its %d reads" % (program["start"], done,
                                                                       sum(1 for event in events if event[1])))
            events = kept
        for _, macro, rule in events:
            if macro:
                reads[macro] += 1
            else:
                left_out[rule] = left_out.get(rule, 0) + 1
    notes.append("reads left out: " + (", ".join("%d %s" % (left_out[rule], rule) for rule in sorted(left_out))
                                       or "none"))
    return reads, writes, notes, problems


# No memory is enabled from edge t0 + 2 of a reset on, or from t0 with the test bypass
def reset_cutoffs(trace, test_mode):
    return [edge if test_mode else edge + 2 for edge in trace.resets]


# Unknown enables once the power-on reset has acted, and pins that differ from the wrapper inputs
def trace_faults(trace, test_mode):
    faults = []
    cutoff = reset_cutoffs(trace, test_mode)
    if not cutoff:
        return ["record has no reset"]
    for edge, macro in trace.unknown_enables:
        if edge >= cutoff[0]:
            faults.append("unknown enable of %s at edge %d" % (macro, edge))
    for line in trace.mismatches:
        faults.append("wrapper and macro pins differ: " + line)
    return faults


def reset_indices(lines):
    return [index for index, (kind, _) in enumerate(lines) if kind in (KIND_RESET, KIND_RESET_AFTER)]


def program_cut(program, lines, trace, cutoff):
    beat = program["beat"]
    start_line = [index for index, (kind, beats) in enumerate(lines) if kind == KIND_START and beats == beat]
    if not start_line:
        return None, "program at %d is cut by a reset but has no START line" % program["start"]
    if start_line[0] == 0 or lines[start_line[0] - 1][0] != KIND_SYNC:
        return None, "program at %d is cut by a reset but its START does not follow a sync" % program["start"]
    later = [number for number, index in enumerate(reset_indices(lines), 1) if index > start_line[0]]
    if not later:
        return None, "program at %d is cut but no reset follows it" % program["start"]
    stop = cutoff[later[0]]

    # The first command is fetched two edges after the START header's transfer
    first = trace.transfers[beat] + 2
    unknown = [edge for edge in range(first, stop) if edge in trace.unknown_stalls]
    if unknown:
        return None, "program at %d: stall unknown at edge %d" % (program["start"], unknown[0])
    positions = sum(1 for edge in range(first, stop) if edge not in trace.stalls)
    return [event for event in program["events"] if event[0] < positions], None


# Writes that a reset stopped. Beats are taken by the decoder in order, the first at the edge after its
# transfer and the next at the edge of the last word of the one before, and a header waits until the block
# is idle. A beat's words go in at the edges after it is taken.
def writes_stopped(lines, line_index, model, trace, stop):
    lost = empty_counts()
    earlier = [index for index in reset_indices(lines) if index < line_index]
    first_line = earlier[-1] + 1 if earlier else 0
    first_beat = lines[first_line][1] if first_line < len(lines) else len(model.beat_log)
    last_beat = lines[line_index][1]

    # A START is taken only once every earlier write has ended, and before its program runs
    starts = [beat for beat in range(first_beat, last_beat) if model.beat_log[beat]["start"]]
    if starts:
        first_beat = starts[-1] + 1
        synced = any(kind == KIND_SYNC and beats == first_beat for kind, beats in lines[first_line:line_index])
        if first_beat < last_beat and not synced:
            return lost, ("reset at edge %d: beats follow a START without a sync, so their writes cannot be timed"
                          % trace.resets[len(earlier) + 1])

    taken = None
    free = 0
    for beat in range(first_beat, last_beat):
        entry = model.beat_log[beat]
        edge = trace.transfers[beat] + 1
        if taken is not None:
            edge = max(edge, taken + 1)
        if entry["state"] != "drop":
            edge = max(edge, free)
        taken = edge
        if entry["writes"]:
            packet_type, index = entry["writes"]
            words = BEAT_WRITES[packet_type]
            free = taken + words
            for word in range(words):
                if taken + 1 + word >= stop:
                    for macro in beat_macros(packet_type, index):
                        lost[macro] += 1
    return lost, None


def run_simulation(command, log_path):
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
        status = process.wait()
    return status, lines


def read_counts(lines):
    reads = {}
    writes = {}
    summary = None
    for line in lines:
        match = re.match(r"ENABLE (\S+) read (\d+) write (\d+)$", line)
        if match and match.group(1) in MACROS:
            reads[match.group(1)] = int(match.group(2))
            writes[match.group(1)] = int(match.group(3))
        elif line.startswith("ENABLE edges"):
            summary = line
    return reads, writes, summary


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    for number, row in enumerate(rows):
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            text.append(rule)
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Count each SRAM macro's read and write enables in every bench "
                                     "run and compare them with the counts of the release 3.0 rules.")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {plusargs}, run from the project root")
    parser.add_argument("--rtl", default="rtl", help="folder of the design's files")
    parser.add_argument("--work", default="build/verif/enable", help="folder for the file list, logs and records")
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
        print("enable counts: missing sources: %s" % " ".join(missing))
        print("ENABLE COUNTS FAIL")
        return 1
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    print("enable counts: RTL from %s, %d sources listed in %s" % (arguments.rtl, len(sources),
                                                                  os.path.relpath(file_list, ROOT)))

    results = []
    for number, plusargs in enumerate(design["bench"]["plusargs"] + arguments.also):
        results.append(check_run(number, plusargs, arguments.simulator, file_list, work))

    # Totals of every run
    rows = [("run", "reads expected", "reads counted", "writes expected", "writes counted", "macros differing",
             "faults", "result")]
    for result in results:
        rows.append(("%d %s" % (result["number"], result["plusargs"]), total(result["expected reads"]),
                     total(result["reads"]), total(result["expected writes"]), total(result["writes"]),
                     " ".join(result["differing"]) or ("none" if result["expected reads"] else "not compared"),
                     len(result["faults"]), result["verdict"]))
    print("enable counts: summary")
    print(indent(table(rows)))

    # Counts by macro, with the expected count beside one that differs
    for kind in ("reads", "writes"):
        rows = [("run",) + MACROS]
        for result in results:
            expected = result["expected " + kind]
            counted = result[kind]
            cells = []
            for macro in MACROS:
                if macro not in counted:
                    cells.append("-")
                elif expected is None:
                    cells.append("%d (?)" % counted[macro])
                elif expected[macro] != counted[macro]:
                    cells.append("%d (%d)" % (counted[macro], expected[macro]))
                else:
                    cells.append(str(counted[macro]))
            rows.append((str(result["number"]),) + tuple(cells))
        print("enable counts: %s counted, with the expected count in parentheses where it differs" % kind)
        print(indent(table(rows)))

    # Verdict
    failed = [result for result in results if result["verdict"] != "PASS"]
    seconds = sum(result["seconds"] for result in results)
    print("enable counts: %d passed, %d failed, %.0f s in the simulator" % (len(results) - len(failed), len(failed),
                                                                            seconds))
    print("ENABLE COUNTS %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def total(counts):
    return sum(counts.values()) if counts and len(counts) == len(MACROS) else "-"


def indent(text):
    return "\n".join("  " + line for line in text.splitlines())


# Run one line of the bench's plusargs and compare its counts
def check_run(number, plusargs, simulator, file_list, work):
    options = dict(word[1:].split("=", 1) for word in plusargs.split() if "=" in word)
    name = "run%02d_%s" % (number, "_".join(options.values()))
    trace_path = os.path.join(work, name + ".trace")
    log_path = os.path.join(work, name + ".log")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    command = simulator.format(files=shlex.quote(file_list), top=TOP,
                               plusargs="%s +enable_trace=%s" % (plusargs, shlex.quote(trace_path)))
    print("enable counts: run %d, %s" % (number, plusargs))
    began = time.time()
    status, lines = run_simulation(command, log_path)
    seconds = time.time() - began
    reads, writes, summary = read_counts(lines)
    print("  %s, %.1f s, log %s" % (summary or "no counts", seconds, os.path.relpath(log_path, ROOT)))

    # A run is compared only when the bench passed and every count is in its log
    problems = []
    faults = []
    if status != 0:
        problems.append("simulator exit %d" % status)
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        problems.append("bench verdict %s" % (" ".join(verdicts) or "missing"))
    if len(reads) != len(MACROS):
        problems.append("counts of %d of %d macros in the log" % (len(reads), len(MACROS)))
    test_mode = options.get("mode") == "test"
    trace = None
    try:
        trace = Trace(trace_path)
        faults = trace_faults(trace, test_mode)
    except Exception as error:
        problems.append("%s: %s" % (type(error).__name__, error))
    expected_reads = expected_writes = None
    if trace and not problems:
        try:
            stimulus = read_stimulus(os.path.join(ROOT, "tests", "cases", options["test"] + ".stim"))
            expected_reads, expected_writes, notes, more = expected_counts(stimulus, trace, test_mode)
            problems += more
            for note in notes:
                print("  " + note)
        except Exception as error:
            expected_reads = expected_writes = None
            problems.append("%s: %s" % (type(error).__name__, error))

    # Table of the run
    rows = [("macro", "reads expected", "reads counted", "writes expected", "writes counted", "result")]
    differing = []
    for macro in MACROS:
        if expected_reads is None:
            rows.append((macro, "-", reads.get(macro, "-"), "-", writes.get(macro, "-"), "not compared"))
            continue
        same = expected_reads[macro] == reads[macro] and expected_writes[macro] == writes[macro]
        if not same:
            differing.append(macro)
        rows.append((macro, expected_reads[macro], reads[macro], expected_writes[macro], writes[macro],
                     "match" if same else "DIFFERS"))
    print(indent(table(rows)))
    for fault in faults[:10]:
        print("  FAULT: " + fault)
    if len(faults) > 10:
        print("  FAULT: %d more in %s" % (len(faults) - 10, os.path.relpath(trace_path, ROOT)))
    # The memory test touches the macros' test port only in its tests, for the edges of the schedule
    tests = memory_tests(read_stimulus(os.path.join(ROOT, "tests", "cases", options["test"] + ".stim")))
    planned = {"select": tests * TEST_SELECT_EDGES, "enable": tests * TEST_ENABLE_EDGES,
               "clock": tests * TEST_SELECT_EDGES, "unknown": 0}
    test_counts = [TEST_LINE.match(line) for line in lines]
    test_counts = [match for match in test_counts if match]
    if len(test_counts) != 1:
        problems.append("test port line %s in the log" % ("missing" if not test_counts else "repeated"))
    else:
        values = dict(zip(TEST_FIELDS, (int(value) for value in test_counts[0].groups())))
        print("  test port, %d memory tests: " % tests
              + ", ".join("%s on %d edges (%d planned)" % (field, values[field], planned[field])
                          for field in TEST_FIELDS))
        for field in TEST_FIELDS:
            if values[field] != planned[field]:
                faults.append("test port: %s on %d edges, %d planned for %d memory tests" % (
                    field, values[field], planned[field], tests))
    for problem in problems:
        print("  MISS: " + problem)
    verdict = "FAIL" if differing or faults else "MISS" if problems else "PASS"
    print("  run %d %s: %s" % (number, plusargs, verdict))
    return {"number": number, "plusargs": plusargs, "seconds": seconds, "reads": reads, "writes": writes,
            "expected reads": expected_reads, "expected writes": expected_writes, "differing": differing,
            "faults": faults, "verdict": verdict}


if __name__ == "__main__":
    sys.exit(main())
