# VPA reference model

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vpa_memory_test

LANES = 6

MARKER = 0x5650

TYPE_CONFIG = 1
TYPE_COEF_LOAD = 2
TYPE_CMD_LOAD = 3
TYPE_WIN_LOAD = 4
TYPE_CUR_LOAD = 5
TYPE_START = 6
TYPE_TEST = 8

OP_VOP = 1
OP_SAD = 2
OP_SINIT = 3
OP_MVOUT = 4
OP_SETL = 5
OP_SETG = 6
OP_END = 15

ALU_ADD = 0
ALU_SUB = 1
ALU_SHL = 2
ALU_SHR = 3
ALU_MIN = 4
ALU_MAX = 5
ALU_MUL = 6
ALU_ABSD = 7

CONDITION_NEVER = 0
CONDITION_ALWAYS = 1
CONDITION_FIRST = 2
CONDITION_LAST = 3

GENERATOR_WINDOW = 0
GENERATOR_CURRENT = 1
GENERATOR_COEF = 2
GENERATOR_TAG = 3
GENERATOR_WIDTHS = (13, 6, 8, 8)

BEAT_VECTOR = 1
BEAT_MOTION = 2
BEAT_STATUS = 3
BEAT_TEST = vpa_memory_test.BEAT_TEST

KIND_BEAT = 0x00
KIND_LAST = 0x01
KIND_START = 0x03
KIND_TEST = 0x04
KIND_SYNC = 0x10
KIND_RESET = 0x20
KIND_RESET_AFTER = 0x21
KIND_PAUSE = 0x22
KIND_RESET_TEST = 0x23
KIND_WAIT_TEST = 0x24
KIND_SYNC_WAITING = 0x25
KIND_HOLD = 0x26
KIND_MEASURE_BEGIN = 0x30
KIND_MEASURE_END = 0x31
KIND_END = 0xFF

STIM_DIGITS = 34
EXP_DIGITS = 40

SLOT_LIMIT = 200000


class UnknownRead(Exception):
    pass


class Undecided(Exception):
    pass


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def alu(operation, a, b):
    if operation == ALU_ADD:
        return a + b
    if operation == ALU_SUB:
        return a - b
    if operation == ALU_SHL:
        return a << (b & 15)
    if operation == ALU_SHR:
        return a >> (b & 15)
    if operation == ALU_MIN:
        return min(a, b)
    if operation == ALU_MAX:
        return max(a, b)
    if operation == ALU_MUL:
        return a * b
    return abs(a - b)


def round_shift(value, shift):
    if shift > 0:
        value += 1 << (shift - 1)
    return value >> shift


def lane_result(value, shift, unsigned_byte):
    rounded = round_shift(value, shift)
    if unsigned_byte:
        return saturate(rounded, 0, 255)
    return saturate(rounded, -32768, 32767) & 0xFFFF


# A result equal to a bound is not clamped
def lane_clamped(value, shift, unsigned_byte):
    rounded = round_shift(value, shift)
    if unsigned_byte:
        return not 0 <= rounded <= 255
    return not -32768 <= rounded <= 32767


class Loop:
    def __init__(self):
        self.count = 1
        self.start = 0
        self.end = 0
        self.index = 0


class Generator:
    def __init__(self, width):
        self.width = width
        self.base = 0
        self.strides = [0, 0, 0]
        self.offsets = [0, 0, 0]

    def address(self, command_field):
        total = command_field + self.base + sum(self.offsets)
        return total & ((1 << self.width) - 1)


class MotionUnit:
    def __init__(self, unit):
        self.cost = 0
        self.label_row = 0
        self.label_column = unit


# Block state, fed one west beat or reset at a time
class Vpa:
    def __init__(self, strict=True, slot_limit=SLOT_LIMIT):
        self.strict = strict
        self.slot_limit = slot_limit
        self.window = [[None] * 32 for _ in range(256)]
        self.current = [[None] * 16 for _ in range(64)]
        self.coef = [None] * 256
        self.command = [None] * 256
        self.beats = []
        self.programs = []
        self.tests = []
        self.memory_faults = {}
        self.reset()

    # Block reset, memories kept
    def reset(self):
        self.job = 0
        self.errors = 0
        self.saturations = 0
        self.saturated_lanes = 0
        self.loops = [Loop() for _ in range(3)]
        self.generators = [Generator(width) for width in GENERATOR_WIDTHS]
        self.accumulators = [0] * LANES
        self.units = [MotionUnit(0), MotionUnit(1)]
        self.best_cost = 0xFFFF
        self.best_row = 0
        self.best_column = 0
        self.candidates = 0
        self.origin_row = 0
        self.origin_column = 0
        self.decoder = "header"
        self.packet_type = 0
        self.packet_length = 0
        self.packet_address = 0
        self.packet_index = 0

    def undecided(self, text):
        if self.strict:
            raise Undecided(text)

    def count_error(self):
        self.errors = min(self.errors + 1, 0xFFFF)

    def count_saturation(self):
        self.saturations = min(self.saturations + 1, 0xFFFF)

    # Packet decoder
    def west(self, data, last):
        if self.decoder == "drop":
            if last:
                self.decoder = "header"
            return
        if self.decoder == "payload":
            self.write_payload(data)
            final = self.packet_index == self.packet_length - 1
            self.packet_index += 1
            if final and last:
                self.decoder = "header"
            elif final:
                self.count_error()
                self.decoder = "drop"
            elif last:
                self.count_error()
                self.decoder = "header"
            return
        self.header(data, last)

    def header(self, data, last):
        marker = field(data, 127, 112)
        packet_type = field(data, 111, 104)
        length = field(data, 103, 96)
        address = field(data, 95, 88)
        argument = field(data, 87, 72)
        after = "header" if last else "drop"
        known = TYPE_CONFIG <= packet_type <= TYPE_START or packet_type == TYPE_TEST
        if marker != MARKER or not known:
            self.count_error()
            self.decoder = after
            return
        if packet_type in (TYPE_CONFIG, TYPE_START, TYPE_TEST):
            if not last or length != 0:
                self.count_error()
                self.decoder = after
                return
            if packet_type == TYPE_CONFIG:
                self.job = argument
            elif packet_type == TYPE_START:
                self.run(address)
            else:
                self.memory_test()
            return
        if length == 0:
            # A load with N = 0 and in_last low disagrees with its length, so
            # it is counted and dropped like a late in_last.
            if not last:
                self.undecided("load with N = 0 and in_last low")
                self.count_error()
                self.decoder = "drop"
            return
        if last:
            self.count_error()
            return
        self.decoder = "payload"
        self.packet_type = packet_type
        self.packet_length = length
        self.packet_address = address
        self.packet_index = 0

    def write_payload(self, data):
        index = self.packet_index
        address = self.packet_address
        if self.packet_type == TYPE_COEF_LOAD:
            for quarter in range(4):
                self.coef[(address + 4 * index + quarter) % 256] = field(data, 32 * quarter + 31, 32 * quarter)
        elif self.packet_type == TYPE_CMD_LOAD:
            self.command[(address + 2 * index) % 256] = field(data, 47, 0)
            self.command[(address + 2 * index + 1) % 256] = field(data, 95, 48)
        elif self.packet_type == TYPE_WIN_LOAD:
            row = (address + index // 2) % 256
            half = index % 2
            for byte in range(16):
                self.window[row][16 * half + byte] = field(data, 8 * byte + 7, 8 * byte)
        else:
            row = (address + index) % 64
            for pixel in range(16):
                self.current[row][pixel] = field(data, 8 * pixel + 7, 8 * pixel)

    # Macro words of the memories, as (values, unknown bits) for each macro of the memory test
    def macro_words(self):
        banks = [([0] * 256, [0] * 256) for _ in range(4)]
        for row in range(256):
            for byte in range(32):
                value = self.window[row][byte]
                bank = banks[byte // 8]
                shift = 8 * (byte % 8)
                if value is None:
                    bank[1][row] |= 0xFF << shift
                else:
                    bank[0][row] |= value << shift
        halves = [([0] * 64, [0] * 64) for _ in range(2)]
        for row in range(64):
            for pixel in range(16):
                value = self.current[row][pixel]
                half = halves[pixel // 8]
                shift = 8 * (pixel % 8)
                if value is None:
                    half[1][row] |= 0xFF << shift
                else:
                    half[0][row] |= value << shift
        coef = ([value or 0 for value in self.coef], [0xFFFFFFFF if value is None else 0 for value in self.coef])
        command = ([value or 0 for value in self.command],
                   [(1 << 48) - 1 if value is None else 0 for value in self.command])
        return banks + halves + [coef, command]

    # Store macro words back; a byte with an unknown bit is unknown
    def store_macro_words(self, macros):
        def take(macro, address, low, width):
            if macro.unknown[address] >> low & ((1 << width) - 1):
                return None
            return macro.values[address] >> low & ((1 << width) - 1)

        for row in range(256):
            for byte in range(32):
                self.window[row][byte] = take(macros[byte // 8], row, 8 * (byte % 8), 8)
        for row in range(64):
            for pixel in range(16):
                self.current[row][pixel] = take(macros[4 + pixel // 8], row, 8 * (pixel % 8), 8)
        for address in range(256):
            self.coef[address] = take(macros[6], address, 0, 32)
            self.command[address] = take(macros[7], address, 0, 48)

    def forget_memories(self):
        self.window = [[None] * 32 for _ in range(256)]
        self.current = [[None] * 16 for _ in range(64)]
        self.coef = [None] * 256
        self.command = [None] * 256

    # Memory self-test. Faults are given by test, counted from 1 in the order of the tests.
    def memory_test(self):
        number = len(self.tests) + 1
        faults = self.memory_faults.get(number)
        try:
            result = vpa_memory_test.run(self.macro_words(), faults)
        except vpa_memory_test.Undecided as error:
            raise Undecided("test %d: %s" % (number, error))
        self.store_macro_words(result.macros)
        self.tests.append({"beat": len(self.beats), "failed": result.failed, "addresses": result.addresses,
                           "operations": result.operations})
        self.send(vpa_memory_test.TEST_CYCLES, BEAT_TEST, 0, result.payload())

    # Memory reads
    def window_byte(self, row, byte):
        value = self.window[row][byte]
        if value is None:
            raise UnknownRead("window row %d byte %d" % (row, byte))
        return value

    def current_pixel(self, row, pixel):
        value = self.current[row][pixel]
        if value is None:
            raise UnknownRead("current row %d pixel %d" % (row, pixel))
        return value

    def coef_word(self, address):
        value = self.coef[address]
        if value is None:
            raise UnknownRead("coef word %d" % address)
        return value

    def command_word(self, address):
        value = self.command[address]
        if value is None:
            raise UnknownRead("command %d" % address)
        return value

    # Sequencer
    def condition(self, code):
        level = self.loops[0]
        if code == CONDITION_NEVER:
            return False
        if code == CONDITION_ALWAYS:
            return True
        if code == CONDITION_FIRST:
            return level.index == 0
        return level.index == level.count - 1

    # A level of count 1 that ends here changes nothing when it exits
    def loop_ends(self, address):
        return [k for k in range(3) if self.loops[k].end == address and self.loops[k].count > 1]

    def next_address(self, address):
        for k in range(3):
            level = self.loops[k]
            if level.end != address:
                continue
            if level.index < level.count - 1:
                level.index += 1
                for generator in self.generators:
                    mask = (1 << generator.width) - 1
                    generator.offsets[k] = (generator.offsets[k] + generator.strides[k]) & mask
                return level.start
            level.index = 0
            for generator in self.generators:
                generator.offsets[k] = 0
        return (address + 1) % 256

    def send(self, slot, kind, tag, payload):
        data = (kind << 124) | (tag << 112) | payload
        self.beats.append((slot, data))

    def run(self, address):
        first_beat = len(self.beats)
        slot = 0
        sent = 0

        while True:
            if slot > self.slot_limit:
                raise Undecided("program at %d runs past %d slots" % (address, self.slot_limit))
            word = self.command_word(address)
            opcode = field(word, 47, 44)
            cost = 1

            if opcode == OP_VOP:
                if self.vop(word, slot):
                    sent += 1
            elif opcode == OP_SAD:
                self.sad(word)
            elif opcode == OP_SINIT:
                self.sinit(word)
            elif opcode == OP_MVOUT:
                self.mvout(slot)
                sent += 1
            elif opcode == OP_SETL and field(word, 43, 42) != 3:
                self.setl(word)
                cost = 3
            elif opcode == OP_SETG:
                self.setg(word)
                cost = 3
            elif opcode == OP_END:
                # The program stops at END, so END steps no loop.
                if self.loop_ends(address):
                    self.undecided("END at a loop end address %d" % address)
                tag = self.generators[GENERATOR_TAG].address(0)
                payload = ((self.saturated_lanes << 64) | (self.saturations << 48) | ((sent & 0xFFFF) << 32)
                           | (self.errors << 16) | self.job)
                self.send(slot, BEAT_STATUS, tag, payload)
                self.saturations = 0
                self.saturated_lanes = 0
                self.programs.append({"address": address, "slots": slot + 1, "first_beat": first_beat,
                                      "beats": len(self.beats) - first_beat})
                return

            slot += cost

            # SETL and SETG act before the next address is found
            address = self.next_address(address)

    def setl(self, word):
        k = field(word, 43, 42)
        level = self.loops[k]
        level.count = field(word, 41, 34) + 1
        level.start = field(word, 33, 26)
        level.end = field(word, 25, 18)
        level.index = 0
        for generator in self.generators:
            generator.offsets[k] = 0

    def setg(self, word):
        generator = self.generators[field(word, 43, 42)]
        mask = (1 << generator.width) - 1
        generator.strides = [to_signed(field(word, 41, 32), 10) & mask,
                             to_signed(field(word, 31, 22), 10) & mask,
                             to_signed(field(word, 21, 12), 10) & mask]
        # The 12-bit base is zero-extended for the 13-bit window generator
        generator.base = field(word, 11, 0) & mask

    # Vector operation
    def vop(self, word, slot):
        operation = field(word, 43, 41)
        a_format = field(word, 40, 39)
        stride = field(word, 38, 35)
        b_select = field(word, 34, 33)
        accumulate = field(word, 32, 32)
        clear = self.condition(field(word, 31, 30))
        emit = self.condition(field(word, 29, 28))
        shift = field(word, 27, 23)
        unsigned_byte = field(word, 22, 22)
        window_address = self.generators[GENERATOR_WINDOW].address(field(word, 21, 9))
        coef_address = self.generators[GENERATOR_COEF].address(field(word, 8, 1))
        immediate = to_signed(field(word, 8, 0), 9)
        tag = self.generators[GENERATOR_TAG].address(0)
        row = window_address >> 5
        payload = 0
        lanes_saturated = 0

        for lane in range(LANES):
            byte = (window_address + lane * stride) % 32
            if a_format == 0:
                a = self.window_byte(row, byte)
            elif a_format == 1:
                a = to_signed(self.window_byte(row, byte), 8)
            else:
                high = self.window_byte(row, (byte + 1) % 32)
                a = to_signed(self.window_byte(row, byte) | (high << 8), 16)

            use_high = b_select == 1 or (b_select == 3 and lane % 2 == 1)
            if b_select == 2:
                b = immediate
            elif use_high:
                b = to_signed(self.coef_word(coef_address) >> 16, 16)
            else:
                b = to_signed(self.coef_word(coef_address), 16)

            value = alu(operation, a, b)
            saturated = False
            if accumulate:
                total = (0 if clear else self.accumulators[lane]) + value
                value = saturate(total, -(1 << 31), (1 << 31) - 1)
                self.accumulators[lane] = value
                saturated = value != total
            if saturated or lane_clamped(value, shift, unsigned_byte):
                lanes_saturated |= 1 << lane
            payload |= lane_result(value, shift, unsigned_byte) << (16 * lane)

        # One count a VOP, however many lanes saturate. The lane flags go on past a count of 0xFFFF.
        if lanes_saturated:
            self.count_saturation()
        self.saturated_lanes |= lanes_saturated
        if emit:
            self.send(slot, BEAT_VECTOR, tag, payload)
        return emit

    # Motion search
    def sad(self, word):
        clear = self.condition(field(word, 43, 42))
        emit = self.condition(field(word, 41, 40))
        window_address = self.generators[GENERATOR_WINDOW].address(field(word, 39, 27))
        current_row = self.generators[GENERATOR_CURRENT].address(field(word, 26, 21))
        row = window_address >> 5
        dx = window_address & 0x1E
        pixels = [self.current_pixel(current_row, k) for k in range(16)]

        for u, unit in enumerate(self.units):
            column = dx + u
            row_cost = 0
            for k in range(16):
                row_cost += abs(self.window_byte(row, (column + k) % 32) - pixels[k])
            if clear:
                unit.cost = row_cost
                unit.label_row = row
                unit.label_column = column
            else:
                unit.cost = (unit.cost + row_cost) & 0xFFFF

        if not emit:
            return
        # Skip by the label column, kept from the clearing SAD
        for unit in self.units:
            if unit.label_column > 16:
                continue
            self.candidates = (self.candidates + 1) & 0xFFFF
            if unit.cost < self.best_cost:
                self.best_cost = unit.cost
                self.best_row = unit.label_row
                self.best_column = unit.label_column

    def sinit(self, word):
        self.best_cost = 0xFFFF
        self.best_row = 0
        self.best_column = 0
        self.candidates = 0
        self.origin_row = field(word, 43, 36)
        self.origin_column = field(word, 35, 31)

    def mvout(self, slot):
        tag = self.generators[GENERATOR_TAG].address(0)
        payload = ((self.candidates << 48) | (self.best_column << 40) | (self.best_row << 32)
                   | (((self.best_row - self.origin_row) & 0xFF) << 24)
                   | (((self.best_column - self.origin_column) & 0xFF) << 16)
                   | self.best_cost)
        self.send(slot, BEAT_MOTION, tag, payload)


# Case lines applied in order, with the bench's resets
class Runner:
    def __init__(self, strict=True):
        self.model = Vpa(strict=strict)
        self.previous = [None, None]
        self.finished = False

    def step(self, kind, data):
        model = self.model
        if self.finished:
            raise ValueError("line after the end of the case")
        if kind in (KIND_BEAT, KIND_LAST, KIND_START):
            model.west(data, kind != KIND_BEAT)
        elif kind == KIND_RESET:
            model.reset()
        elif kind == KIND_RESET_AFTER:
            # The beats to wait for are counted from the program started on
            # the line before, which itself follows a sync.
            if self.previous[1] != KIND_START or self.previous[0] != KIND_SYNC or not model.programs:
                raise ValueError("reset after beats must follow a sync and a START")
            program = model.programs[-1]
            keep = field(data, 15, 0)
            if keep >= program["beats"]:
                raise ValueError("reset after %d beats of a program of %d" % (keep, program["beats"]))
            del model.beats[program["first_beat"] + keep:]
            program["beats"] = keep
            program["cut"] = True
            model.reset()
        elif kind == KIND_PAUSE:
            # A pause after beats is counted like a reset after beats, and leaves the model as it is
            if self.previous[1] != KIND_START or self.previous[0] != KIND_SYNC or not model.programs:
                raise ValueError("pause after beats must follow a sync and a START")
            if field(data, 15, 0) >= model.programs[-1]["beats"]:
                raise ValueError("pause after %d beats of a program of %d"
                                 % (field(data, 15, 0), model.programs[-1]["beats"]))
        elif kind == KIND_TEST:
            tests = len(model.tests)
            model.west(data, True)
            if len(model.tests) != tests + 1:
                raise ValueError("a TEST line must hold a well-formed TEST header")
        elif kind in (KIND_RESET_TEST, KIND_WAIT_TEST):
            # Times count from the transfer of the last TEST header, which must be the last beat sent
            if self.previous[1] not in (KIND_TEST, KIND_WAIT_TEST) or not model.tests:
                raise ValueError("a reset or wait in a test must follow its TEST line")
            if kind == KIND_RESET_TEST:
                self.reset_in_test(field(data, 31, 0))
        elif kind == KIND_END:
            self.finished = True
        elif kind not in (KIND_SYNC, KIND_SYNC_WAITING, KIND_HOLD, KIND_MEASURE_BEGIN, KIND_MEASURE_END):
            raise ValueError("unknown stimulus kind 0x%02x" % kind)
        self.previous = [self.previous[1], kind]

    # A reset at edge t0 = h + delay stops a test that has not loaded its beat, and leaves every memory undefined
    def reset_in_test(self, delay):
        model = self.model
        test = model.tests[-1]
        if delay < 3:
            raise ValueError("a reset %d edges after a TEST header comes before the test starts" % delay)
        if delay < vpa_memory_test.TEST_CYCLES:
            if test["beat"] != len(model.beats) - 1:
                raise ValueError("a test cut by a reset must have the last beat")
            del model.beats[test["beat"]:]
            test["cut"] = True
            model.forget_memories()
        model.reset()


def simulate(stimulus, strict=True, faults=None):
    runner = Runner(strict=strict)
    runner.model.memory_faults = faults or {}
    for kind, data in stimulus:
        runner.step(kind, data)
        if runner.finished:
            break
    return runner.model


def read_words(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError("%s:%d: expected %d hex digits" % (path, number, digits))
            words.append(int(text, 16))
    return words


def read_stimulus(path):
    return [(word >> 128, word & ((1 << 128) - 1)) for word in read_words(path, STIM_DIGITS)]


def read_expected(path):
    beats = []
    for word in read_words(path, EXP_DIGITS):
        kind = word >> 152
        if kind == KIND_END:
            break
        beats.append((field(word, 151, 128), word & ((1 << 128) - 1)))
    return beats


# Check case files against the model
def main(arguments):
    if not arguments:
        print("usage: vpa_model.py NAME.stim ...")
        return 2
    failures = 0
    for stim_path in arguments:
        expected_path = stim_path[:-len(".stim")] + ".exp"
        fault_path = stim_path[:-len(".stim")] + ".fault"
        faults = vpa_memory_test.read_faults(fault_path) if os.path.exists(fault_path) else None
        model = simulate(read_stimulus(stim_path), strict=False, faults=faults)
        expected = read_expected(expected_path)
        if model.beats == expected:
            print("%s: %d beats match" % (stim_path, len(expected)))
            continue
        failures += 1
        for index, (got, want) in enumerate(zip(model.beats, expected)):
            if got != want:
                print("%s: beat %d differs: model slot %d %032x, file slot %d %032x"
                      % (stim_path, index, got[0], got[1], want[0], want[1]))
                break
        else:
            print("%s: model gives %d beats, file has %d" % (stim_path, len(model.beats), len(expected)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
