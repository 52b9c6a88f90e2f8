# VPA model self-test

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vpa_memory_test
from vpa_memory_test import Fault, MACROS, KINDS, MARCH, FAULT_CLASSES, TEST_CYCLES
from vpa_model import (LANES, Vpa, Undecided, simulate, field, to_signed, lane_result, round_shift, KIND_BEAT, KIND_LAST,
                       KIND_START, KIND_TEST, KIND_RESET_TEST, KIND_WAIT_TEST, KIND_SYNC, KIND_RESET_AFTER,
                       TYPE_CONFIG, TYPE_WIN_LOAD, TYPE_CUR_LOAD, TYPE_COEF_LOAD, TYPE_CMD_LOAD, TYPE_START,
                       TYPE_TEST, ALU_ADD, ALU_SUB, ALU_SHL, ALU_SHR, ALU_MIN,
                       ALU_MAX, ALU_MUL, ALU_ABSD, CONDITION_NEVER, CONDITION_ALWAYS, CONDITION_FIRST,
                       CONDITION_LAST, GENERATOR_WINDOW, GENERATOR_CURRENT, GENERATOR_COEF, GENERATOR_TAG)
from vpa_encode import (header, config_header, start_header, coef_beats, command_beats, window_beats,
                        current_beats, vop, sad, sinit, mvout, end, nop, setl, setg)

W = GENERATOR_WINDOW
C = GENERATOR_CURRENT
K = GENERATOR_COEF
T = GENERATOR_TAG


def send(model, packet_type, address, payload):
    model.west(header(packet_type, len(payload), address), not payload)
    for index, data in enumerate(payload):
        model.west(data, index == len(payload) - 1)


def run(model, commands, address=0):
    send(model, TYPE_CMD_LOAD, address, command_beats(commands))
    first = len(model.beats)
    model.west(start_header(address), True)
    return model.beats[first:]


def lanes(data):
    return [to_signed(field(data, 16 * lane + 15, 16 * lane), 16) for lane in range(LANES)]


def motion(data):
    return {"cost": field(data, 15, 0), "dx": to_signed(field(data, 23, 16), 8),
            "dy": to_signed(field(data, 31, 24), 8), "row": field(data, 39, 32), "column": field(data, 44, 40),
            "count": field(data, 63, 48)}


def filled_model(window_value=0, current_value=0):
    model = Vpa()
    send(model, TYPE_WIN_LOAD, 0, window_beats([[window_value] * 32] * 64)[:128])
    send(model, TYPE_WIN_LOAD, 64, window_beats([[window_value] * 32] * 64)[:128])
    send(model, TYPE_CUR_LOAD, 0, current_beats([[current_value] * 16] * 64))
    send(model, TYPE_COEF_LOAD, 0, coef_beats([0] * 256))
    return model


class Arithmetic(unittest.TestCase):
    def test_rounding_example(self):
        self.assertEqual(round_shift(0x7FFFFFFF, 4), 0x08000000)
        self.assertEqual(lane_result(0x7FFFFFFF, 4, 0), 0x7FFF)

    def test_rounding_half_up(self):
        self.assertEqual(round_shift(5, 1), 3)
        self.assertEqual(round_shift(-5, 1), -2)
        self.assertEqual(round_shift(-6, 2), -1)
        self.assertEqual(round_shift(-(1 << 31), 31), -1)
        self.assertEqual(round_shift((1 << 31) - 1, 31), 1)

    def test_unsigned_byte_clamp(self):
        self.assertEqual(lane_result(-5, 0, 1), 0)
        self.assertEqual(lane_result(300, 0, 1), 255)
        self.assertEqual(lane_result(77, 0, 1), 77)
        self.assertEqual(lane_result(511, 1, 1), 255)
        self.assertEqual(lane_result(-40000, 0, 0), 0x8000)

    def test_saturated_accumulator_end_to_end(self):
        model = filled_model()
        row = [0x00, 0x80] * LANES + [0] * (32 - 2 * LANES)
        send(model, TYPE_WIN_LOAD, 0, window_beats([row]))
        send(model, TYPE_COEF_LOAD, 0, coef_beats([0x8000 | (0x8000 << 16)]))
        pump = vop(ALU_MUL, 2, 2, 0, 1, CONDITION_NEVER, CONDITION_NEVER, 0, 0, 0, coef=0)
        read = vop(ALU_MUL, 2, 2, 2, 1, CONDITION_NEVER, CONDITION_ALWAYS, 4, 0, 0, immediate=0)
        beats = run(model, [pump, pump, pump, read, end()])
        self.assertEqual(model.accumulators, [0x7FFFFFFF] * LANES)
        self.assertEqual(lanes(beats[0][1]), [32767] * LANES)

    def test_alu_operations(self):
        model = filled_model()
        row = [0xF9, 0xFF, 0x05, 0x00] + [0] * 28
        send(model, TYPE_WIN_LOAD, 0, window_beats([row]))
        expected = {ALU_ADD: -7 + 0x13, ALU_SUB: -7 - 0x13, ALU_SHL: -7 << 3, ALU_SHR: -1, ALU_MIN: -7,
                    ALU_MAX: 0x13, ALU_MUL: -7 * 0x13, ALU_ABSD: 26}
        for operation, value in expected.items():
            beats = run(model, [vop(operation, 2, 0, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 0, immediate=0x13), end()])
            self.assertEqual(lanes(beats[0][1])[0], value, "operation %d" % operation)
        beats = run(model, [vop(ALU_SHR, 2, 0, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 0, immediate=-255), end()])
        self.assertEqual(lanes(beats[0][1])[0], -4)


class Operands(unittest.TestCase):
    def test_halfword_wrap_at_byte_31(self):
        model = filled_model()
        row = list(range(32))
        row[31] = 0x34
        row[0] = 0x12
        send(model, TYPE_WIN_LOAD, 0, window_beats([row]))
        beats = run(model, [vop(ALU_ADD, 2, 1, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 31, immediate=0), end()])
        self.assertEqual(lanes(beats[0][1])[:4], [0x1234, 0x0112, 0x0201, 0x0302])

    def test_byte_formats_and_stride_wrap(self):
        model = filled_model()
        row = [0x80 + k for k in range(32)]
        send(model, TYPE_WIN_LOAD, 0, window_beats([row]))
        beats = run(model, [vop(ALU_ADD, 0, 15, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 20, immediate=0),
                            vop(ALU_ADD, 1, 15, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 20, immediate=0), end()])
        self.assertEqual(lanes(beats[0][1])[:4], [0x94, 0x83, 0x92, 0x81])
        self.assertEqual(lanes(beats[1][1])[:4], [0x94 - 256, 0x83 - 256, 0x92 - 256, 0x81 - 256])

    def test_b_select(self):
        model = filled_model()
        send(model, TYPE_COEF_LOAD, 4, coef_beats([0xFFFE0003]))
        results = []
        for b_select in range(4):
            beats = run(model, [vop(ALU_ADD, 0, 0, b_select, 0, 0, CONDITION_ALWAYS, 0, 0, 0, coef=4,
                                    immediate=-9 if b_select == 2 else None), end()])
            results.append(lanes(beats[0][1]))
        self.assertEqual([result[:4] for result in results], [[3] * 4, [-2] * 4, [-9] * 4, [3, -2, 3, -2]])


class Sequencer(unittest.TestCase):
    def test_setl_setg_slots(self):
        model = filled_model()
        beats = run(model, [setl(0, 1, 200, 200), setg(T, (0, 0, 0), 7), nop(9),
                            vop(ALU_ADD, 0, 0, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 0, immediate=1), end()])
        self.assertEqual([slot for slot, _ in beats], [7, 8])
        self.assertEqual(field(beats[1][1], 119, 112), 7)

    def test_shared_end_nest(self):
        model = filled_model()
        beats = run(model, [setg(T, (1, 16, 0), 0), setl(0, 2, 8, 8), setl(1, 3, 8, 8), nop(),
                            nop(), nop(), nop(), nop(),
                            vop(ALU_ADD, 0, 0, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 0, immediate=0), end()])
        self.assertEqual([field(data, 119, 112) for _, data in beats[:-1]], [0x00, 0x01, 0x10, 0x11, 0x20, 0x21])
        self.assertEqual([slot for slot, _ in beats], [14, 15, 16, 17, 18, 19, 20])

    def test_conditions(self):
        model = filled_model()
        body = [vop(ALU_ADD, 0, 0, 2, 0, 0, emit, 0, 0, 0, immediate=emit) for emit in range(4)]
        beats = run(model, [setl(0, 3, 3, 6)] + [nop()] * 2 + body + [end()])
        emitted = [lanes(data)[0] for _, data in beats[:-1]]
        self.assertEqual(emitted, [1, 2, 1, 1, 3])

    def test_generator_widths(self):
        model = filled_model()
        rows = [[row] * 16 for row in range(64)]
        send(model, TYPE_CUR_LOAD, 0, current_beats(rows))
        send(model, TYPE_COEF_LOAD, 0, coef_beats(list(range(256))))
        commands = [setg(C, (1, 0, 0), 0xFFE), setg(K, (-3, 0, 0), 0x101), setl(0, 4, 4, 5), nop(),
                    sad(CONDITION_ALWAYS, CONDITION_ALWAYS, 0, 60),
                    vop(ALU_ADD, 0, 0, 0, 0, 0, CONDITION_ALWAYS, 0, 0, 0, coef=255), end()]
        beats = run(model, commands)
        self.assertEqual([lanes(data)[0] for _, data in beats[:-1]], [0, 253, 250, 247])
        self.assertEqual(model.units[0].cost, 16 * ((60 + 62 + 3) % 64))


class Search(unittest.TestCase):
    def test_strictly_lower_tie(self):
        model = filled_model(50, 50)
        beats = run(model, [setg(W, (0, 2, 0), 0), setl(1, 3, 3, 3), sinit(0, 0),
                            sad(CONDITION_ALWAYS, CONDITION_ALWAYS, 0, 0), mvout(), end()])
        result = motion(beats[0][1])
        self.assertEqual((result["cost"], result["column"], result["count"]), (0, 0, 6))

    def test_lower_cost_replaces(self):
        model = filled_model(50, 50)
        row = [60] * 10 + [52] * 16 + [60] * 6
        send(model, TYPE_WIN_LOAD, 0, window_beats([row]))
        beats = run(model, [setg(W, (0, 2, 0), 0), setl(1, 9, 3, 3), sinit(0, 0),
                            sad(CONDITION_ALWAYS, CONDITION_ALWAYS, 0, 0), mvout(), end()])
        result = motion(beats[0][1])
        self.assertEqual((result["cost"], result["column"], result["count"]), (32, 10, 17))

    def test_column_past_16_skipped(self):
        model = filled_model(50, 50)
        row = [200] * 32
        for k in range(17, 33):
            row[k % 32] = 50
        send(model, TYPE_WIN_LOAD, 0, window_beats([row]))
        beats = run(model, [sinit(0, 0), sad(CONDITION_ALWAYS, CONDITION_ALWAYS, 16, 0), mvout(), end()])
        result = motion(beats[0][1])
        self.assertEqual((result["cost"], result["column"], result["count"]), (150, 16, 1))

    def test_specification_search_example(self):
        model = filled_model()
        w0 = 20
        c0 = 8
        window = [[(37 * r + 11 * k + (r * k) % 7) % 256 for k in range(32)] for r in range(32)]
        send(model, TYPE_WIN_LOAD, w0, window_beats(window))
        block = [[window[5 + r][(12 + k) % 32] for k in range(16)] for r in range(16)]
        send(model, TYPE_CUR_LOAD, c0, current_beats(block))
        commands = [setg(W, (32, 2, 32), 0), setg(C, (1, 0, 0), 0), setl(0, 16, 10, 10), setl(1, 9, 10, 10),
                    setl(2, 17, 10, 10), sinit(w0 + 8, 8), nop(), nop(), nop(), nop(),
                    sad(CONDITION_FIRST, CONDITION_LAST, 32 * w0, c0), mvout(), end()]
        beats = run(model, commands)
        sad_first_slot = 3 * 5 + 5
        self.assertEqual(beats[0][0] - sad_first_slot, 2448)
        result = motion(beats[0][1])
        self.assertEqual(result, {"cost": 0, "dx": 4, "dy": -3, "row": w0 + 5, "column": 12, "count": 289})


class Packets(unittest.TestCase):
    def error_after(self, beats):
        model = filled_model()
        for data, last in beats:
            model.west(data, last)
        model.west(config_header(0x77), True)
        return model.errors, model.job

    def test_each_malformed_case_counts_one(self):
        cases = {
            "wrong marker": [(header(TYPE_CONFIG, 0, 0, 1, marker=0x5651), True)],
            "wrong marker with payload": [(header(TYPE_WIN_LOAD, 1, 0, 0, marker=0), False),
                                          (config_header(5), True)],
            "type 0": [(header(0, 0, 0, 0), True)],
            "type 7": [(header(7, 1, 0, 0), False), (start_header(0), True)],
            "type 255": [(header(255, 0, 0, 0), True)],
            "CONFIG with N = 1": [(header(TYPE_CONFIG, 1, 0, 3), True)],
            "CONFIG without in_last": [(header(TYPE_CONFIG, 0, 0, 3), False), (config_header(4), True)],
            "START with N = 1": [(header(TYPE_START, 1, 0, 0), True)],
            "START without in_last": [(header(TYPE_START, 0, 0, 0), False), (start_header(0), True)],
            "load with in_last on the header": [(header(TYPE_WIN_LOAD, 2, 0, 0), True)],
            "load with in_last early": [(header(TYPE_CUR_LOAD, 3, 0, 0), False), (0, False), (0, True)],
            "load with in_last late": [(header(TYPE_COEF_LOAD, 1, 0, 0), False), (0, False),
                                       (config_header(9), False), (0, True)],
        }
        for name, beats in cases.items():
            with self.subTest(name):
                self.assertEqual(self.error_after(beats), (1, 0x77))

    def test_early_and_late_writes(self):
        model = filled_model()
        send(model, TYPE_WIN_LOAD, 3, window_beats([[1] * 32, [2] * 32]))
        model.west(header(TYPE_WIN_LOAD, 4, 3, 0), False)
        model.west(window_beats([[9] * 32])[0], False)
        model.west(window_beats([[9] * 32])[1], True)
        self.assertEqual((model.window[3], model.window[4]), ([9] * 32, [2] * 32))
        model.west(header(TYPE_CUR_LOAD, 1, 70, 0), False)
        model.west(current_beats([[7] * 16])[0], False)
        model.west(current_beats([[8] * 16])[0], True)
        self.assertEqual((model.current[6], model.current[7], model.errors), ([7] * 16, [0] * 16, 2))

    def test_error_count_saturates(self):
        model = filled_model()
        model.errors = 0xFFFE
        model.west(header(0, 0, 0, 0), True)
        model.west(header(0, 0, 0, 0), True)
        self.assertEqual(model.errors, 0xFFFF)

    def test_status_beat(self):
        model = filled_model()
        model.west(config_header(0xBEEF), True)
        model.west(header(0, 0, 0, 0), True)
        beats = run(model, [setg(T, (0, 0, 0), 0x5A), mvout(),
                            vop(ALU_ADD, 0, 0, 2, 0, 0, CONDITION_NEVER, 0, 0, 0, immediate=0),
                            vop(ALU_ADD, 0, 0, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 0, immediate=0), end()])
        status = beats[-1][1]
        self.assertEqual(status, (3 << 124) | (0x5A << 112) | (2 << 32) | (1 << 16) | 0xBEEF)
        self.assertEqual(beats[-1][0], 6)

    def test_loads_after_start_wait(self):
        program = [vop(ALU_ADD, 0, 0, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 0, immediate=0), end()]
        lines = [(KIND_BEAT, header(TYPE_WIN_LOAD, 2, 0, 0)), (KIND_BEAT, window_beats([[5] * 32])[0]),
                 (KIND_LAST, window_beats([[5] * 32])[1]), (KIND_BEAT, header(TYPE_CMD_LOAD, 1, 0, 0)),
                 (KIND_LAST, command_beats(program)[0]), (KIND_SYNC, 0), (KIND_START, start_header(0)),
                 (KIND_BEAT, header(TYPE_WIN_LOAD, 2, 0, 0)), (KIND_BEAT, window_beats([[6] * 32])[0]),
                 (KIND_LAST, window_beats([[6] * 32])[1]), (KIND_START, start_header(0))]
        model = simulate(lines)
        self.assertEqual([lanes(data)[0] for _, data in model.beats if data >> 124 == 1], [5, 6])


class Reset(unittest.TestCase):
    def test_reset_clears_state_and_keeps_memory(self):
        model = filled_model(3)
        model.west(config_header(0x1234), True)
        model.west(header(0, 0, 0, 0), True)
        run(model, [setg(T, (0, 0, 0), 9), setl(0, 4, 2, 2),
                    vop(ALU_ADD, 0, 0, 2, 1, 0, CONDITION_ALWAYS, 0, 0, 0, immediate=100), end()])
        model.reset()
        beats = run(model, [mvout(), vop(ALU_ADD, 0, 0, 2, 1, 0, CONDITION_ALWAYS, 0, 0, 0, immediate=1),
                            end(), nop()])
        self.assertEqual(motion(beats[0][1]), {"cost": 0xFFFF, "dx": 0, "dy": 0, "row": 0, "column": 0, "count": 0})
        self.assertEqual(lanes(beats[1][1]), [4] * LANES)
        self.assertEqual(beats[2][1], (3 << 124) | (2 << 32))

    def test_reset_after_beats_cuts_the_program(self):
        commands = [setl(0, 8, 3, 3), nop(), nop(),
                    vop(ALU_ADD, 0, 0, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 0, immediate=0), end()]
        lines = [(KIND_BEAT, header(TYPE_WIN_LOAD, 2, 0, 0)), (KIND_BEAT, 0), (KIND_LAST, 0),
                 (KIND_BEAT, header(TYPE_CMD_LOAD, 3, 0, 0))]
        beats = command_beats(commands)
        lines += [(KIND_BEAT, beats[0]), (KIND_BEAT, beats[1]), (KIND_LAST, beats[2])]
        lines += [(KIND_LAST, config_header(5)), (KIND_SYNC, 0), (KIND_START, start_header(0)),
                  (KIND_RESET_AFTER, 3 | (2 << 16)), (KIND_START, start_header(0))]
        model = simulate(lines)
        self.assertEqual(len(model.beats), 3 + 9)
        self.assertEqual(field(model.beats[-1][1], 15, 0), 0)


# Halfword operands, lane e at bytes 2e and 2e + 1
def halfword_row(values):
    row = []
    for value in values:
        row += [value & 0xFF, (value >> 8) & 0xFF]
    return row + [0] * (32 - len(row))


def add(row, immediate, unsigned_byte=0, shift=0, emit=CONDITION_ALWAYS):
    return vop(ALU_ADD, 2, 2, 2, 0, 0, emit, shift, unsigned_byte, 32 * row, immediate=immediate)


class Saturation(unittest.TestCase):
    rows = [[32767] * LANES, [-32768] * LANES, [255] * LANES, [0] * LANES, [32257] * LANES, [32258] * LANES,
            [0, 0, 0, 32767, 0, 0], [0, -32768, 0, 0, 0, 0], [32767, 32767, 32767, 0, 32767, 32767]]

    def setUp(self):
        self.model = filled_model()
        send(self.model, TYPE_WIN_LOAD, 0, window_beats([halfword_row(values) for values in self.rows]))
        send(self.model, TYPE_COEF_LOAD, 0, coef_beats([(-32768 & 0xFFFF) | (32767 << 16)]))

    def status(self, commands):
        beats = run(self.model, commands + [end()])
        self.assertEqual(beats[-1][1] >> 124, 3)
        return beats[-1][1]

    def count(self, commands):
        return field(self.status(commands), 63, 48)

    def flags(self, commands):
        return field(self.status(commands), 95, 64)

    def test_signed_bounds(self):
        self.assertEqual(self.count([add(0, 0)]), 0)
        self.assertEqual(self.count([add(0, 1)]), 1)
        self.assertEqual(self.count([add(1, 0)]), 0)
        self.assertEqual(self.count([add(1, -1)]), 1)

    def test_unsigned_bounds(self):
        self.assertEqual(self.count([add(2, 0, 1)]), 0)
        self.assertEqual(self.count([add(2, 1, 1)]), 1)
        self.assertEqual(self.count([add(3, 0, 1)]), 0)
        self.assertEqual(self.count([add(3, -1, 1)]), 1)

    def test_clamp_after_rounding(self):
        self.assertEqual(self.count([add(0, 1, shift=1)]), 0)
        self.assertEqual(self.count([add(0, -64, 1, shift=7)]), 0)
        self.assertEqual(self.count([add(0, -63, 1, shift=7)]), 1)

    # Sums 2^30, 32767^2, 33022 and 32512 or 32513, read at shift 31 so that t does not clamp
    def accumulate_to(self, last_row):
        return [vop(ALU_MUL, 2, 2, 0, 1, CONDITION_ALWAYS, CONDITION_NEVER, 31, 0, 32, coef=0),
                vop(ALU_MUL, 2, 2, 1, 1, CONDITION_NEVER, CONDITION_NEVER, 31, 0, 0, coef=0),
                vop(ALU_ADD, 2, 2, 2, 1, CONDITION_NEVER, CONDITION_NEVER, 31, 0, 0, immediate=255),
                vop(ALU_ADD, 2, 2, 2, 1, CONDITION_NEVER, CONDITION_ALWAYS, 31, 0, 32 * last_row, immediate=255)]

    def test_accumulator_bound(self):
        self.assertEqual(self.count(self.accumulate_to(4)), 0)
        self.assertEqual(self.model.accumulators, [0x7FFFFFFF] * LANES)
        self.assertEqual(self.count(self.accumulate_to(5)), 1)
        self.assertEqual(self.model.accumulators, [0x7FFFFFFF] * LANES)

    def test_large_product_without_accumulate(self):
        product = vop(ALU_MUL, 2, 2, 0, 0, 0, CONDITION_ALWAYS, 31, 0, 32, coef=0)
        self.assertEqual(self.count([product]), 0)
        product = vop(ALU_MUL, 2, 2, 0, 0, 0, CONDITION_ALWAYS, 15, 0, 32, coef=0)
        self.assertEqual(self.count([product]), 1)

    def test_lanes_count_once_with_or_without_beat(self):
        self.assertEqual(self.count([add(0, 1)]), 1)
        self.assertEqual(self.count([add(6, 1)]), 1)
        self.assertEqual(self.count([add(6, 1, emit=CONDITION_NEVER), add(6, 0), add(0, 9, emit=CONDITION_NEVER)]), 2)

    def test_status_clears_and_reset_clears(self):
        self.assertEqual(self.count([add(0, 1), add(0, 2), add(0, 3)]), 3)
        self.assertEqual(self.count([add(0, 0)]), 0)
        self.model.saturations = 9
        self.model.reset()
        self.assertEqual(self.count([add(0, 0)]), 0)

    def test_field_position(self):
        self.model.west(config_header(0x1234), True)
        beats = run(self.model, [add(0, 1), end()])
        self.assertEqual(beats[-1][1], (3 << 124) | (0x3F << 64) | (1 << 48) | (1 << 32) | 0x1234)

    def test_count_stops_at_ffff(self):
        body = add(0, 1, emit=CONDITION_NEVER)
        self.assertEqual(self.count([setl(0, 256, 3, 3), setl(1, 255, 3, 3), setl(2, 254, 4, 4), body, body]), 0xFFFE)
        self.assertEqual(self.count([setl(0, 256, 3, 3), setl(1, 255, 3, 3), setl(2, 255, 4, 4), body, body]), 0xFFFF)
        self.assertEqual(self.count([setl(0, 256, 2, 2), setl(1, 256, 2, 2), body, body, body]), 0xFFFF)

    def test_lane_flag_by_clamp(self):
        self.assertEqual(self.flags([add(0, 0)]), 0)
        self.assertEqual(self.flags([add(6, 1)]), 0x08)
        self.assertEqual(self.flags([add(8, 0, 1)]), 0x37)
        self.assertEqual(self.flags([add(0, 1, emit=CONDITION_NEVER)]), 0x3F)

    # Lane 1 alone sums 2^30 twice, read at shift 31 so that t does not clamp
    def test_lane_flag_by_sum(self):
        pump = [vop(ALU_MUL, 2, 2, 0, 1, CONDITION_ALWAYS, CONDITION_NEVER, 31, 0, 32 * 7, coef=0),
                vop(ALU_MUL, 2, 2, 0, 1, CONDITION_NEVER, CONDITION_ALWAYS, 31, 0, 32 * 7, coef=0)]
        status = self.status(pump)
        self.assertEqual(field(status, 95, 64), 0x02)
        self.assertEqual(field(status, 63, 48), 1)
        self.assertEqual(lanes(run(self.model, pump[1:] + [end()])[0][1]), [0, 1, 0, 0, 0, 0])

    def test_lane_flags_sticky_until_status(self):
        self.assertEqual(self.flags([add(6, 1), add(0, 0), add(8, 1, emit=CONDITION_NEVER), nop()]), 0x3F)
        self.assertEqual(self.flags([add(0, 0)]), 0)
        self.assertEqual(self.flags([add(0, 0), add(6, 1)]), 0x08)
        self.model.saturated_lanes = 0x15
        self.model.reset()
        self.assertEqual(self.flags([add(0, 0)]), 0)

    def test_lane_flags_past_ffff(self):
        body = add(8, 1, emit=CONDITION_NEVER)
        status = self.status([setl(0, 256, 2, 2), setl(1, 256, 2, 2), body, body, add(0, 0)])
        self.assertEqual((field(status, 95, 64), field(status, 63, 48)), (0x37, 0xFFFF))
        status = self.status([setl(0, 256, 2, 2), setl(1, 256, 2, 2), body, body, add(6, 1)])
        self.assertEqual((field(status, 95, 64), field(status, 63, 48)), (0x3F, 0xFFFF))


def test_header(length=0):
    return header(TYPE_TEST, length, 0x3C, 0xBEEF, filler=0x123456789)


# Macro contents that a fault-free test leaves
def after_test():
    return [([vpa_memory_test.pattern(width, (0, 1))] * words, [0] * words) for _, words, width in MACROS]


def macro_of(kind):
    return KINDS[kind][0]


def run_one(index, fault, contents=None):
    _, words, width = MACROS[index]
    values, unknown = (contents or after_test())[index]
    macro = vpa_memory_test.Macro(words, width, values, unknown, fault)
    return vpa_memory_test.run_macro(macro)[:2] + (macro,)


class March(unittest.TestCase):
    def test_length_and_operations(self):
        self.assertEqual(len(MARCH), 26 * 256)
        writes = [operation for operation in MARCH if operation[2]]
        self.assertEqual(len(writes), 13 * 256)
        self.assertEqual(TEST_CYCLES, 4 + 2 * (26 * 256 - 1) + 3)

    def test_order_of_elements(self):
        addresses = [operation[1] for operation in MARCH]
        self.assertEqual(addresses[:3], [0, 1, 2])
        self.assertEqual(addresses[256:260], [0, 0, 1, 1])
        self.assertEqual(addresses[256 + 1024:256 + 1028], [255, 255, 254, 254])
        self.assertEqual([operation[0] for operation in MARCH[::256]][:11], [0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 6])
        mask_step = MARCH[20 * 256:20 * 256 + 6]
        self.assertEqual([(write, data, mask) for _, _, write, data, mask in mask_step],
                         [(True, (1, 1), (1, 0)), (False, (1, 0), (1, 1)), (True, (0, 1), (0, 1)),
                          (False, (1, 1), (1, 1)), (True, (0, 0), (1, 0)), (False, (0, 1), (1, 1))])

    def test_fault_free_from_unknown_contents(self):
        result = vpa_memory_test.fault_free()
        self.assertEqual(result.beat(), 4 << 124)
        for macro, (_, words, width) in zip(result.macros, MACROS):
            self.assertEqual(macro.values, [vpa_memory_test.pattern(width, (0, 1))] * words)
            self.assertEqual(macro.unknown, [0] * words)
        self.assertEqual(result.macros[7].values[0], 0xAAAAAAAAAAAA)

    def test_beat_fields(self):
        result = vpa_memory_test.Result([False, True, False, False, False, True, False, True],
                                        [0, 0x17, 0, 0, 0, 0x3F, 0, 0xFF], [])
        self.assertEqual(result.beat(), (4 << 124) | (0xFF << 64) | (0x3F << 48) | (0x17 << 16) | 0xA2)


class MemoryFaults(unittest.TestCase):
    # Planned first failing address for each class, in each macro kind
    def test_each_class_in_each_kind(self):
        for kind, indices in KINDS.items():
            index = indices[0]
            _, words, width = MACROS[index]
            high = words - 1
            cases = [(Fault("stuck0", 17, 5), 17), (Fault("stuck1", high, width - 1), high),
                     (Fault("no_rise", 3, 0), 3), (Fault("no_fall", 40, 7), 40), (Fault("no_word", 0), 0),
                     (Fault("other_word", 30, 0, 10), 30), (Fault("other_word", 10, 0, 30), 30),
                     (Fault("two_words", 5, 0, high), high), (Fault("two_words", high, 0, 5), high),
                     (Fault("inversion", 9, 2, 4, 3, 1), 4), (Fault("idempotent", 4, 2, 9, 2, 2), 9),
                     (Fault("state", 9, 1, 8, 0, 3), 8), (Fault("mask1", 0, 6), 0), (Fault("mask1", 0, 7), 0)]
            for fault, planned in cases:
                with self.subTest(kind=kind, fault=fault):
                    self.assertEqual(run_one(index, fault)[:2], (True, planned))

    # Every unlinked coupling fault between two words is found at the victim, from any contents
    def test_couplings_found_at_the_victim(self):
        index = macro_of("256x48")
        for kind in ("inversion", "idempotent", "state"):
            for aggressor, victim in ((5, 9), (9, 5)):
                for bits in ((2, 6), (2, 7), (3, 6), (3, 7)):
                    for value in range(2 if kind == "inversion" else 4):
                        for start in ((0, 1), (1, 0), (0, 0), (1, 1)):
                            contents = after_test()
                            contents[index] = ([vpa_memory_test.pattern(48, start)] * 256, [0] * 256)
                            fault = Fault(kind, aggressor, bits[0], victim, bits[1], value)
                            with self.subTest(fault=fault, start=start):
                                self.assertEqual(run_one(index, fault, contents)[:2], (True, victim))

    # A mask pin stuck at 0 keeps the bit of the contents, so the first word whose bit differs from the
    # background fails
    def test_mask_stuck_at_0_follows_the_contents(self):
        index = macro_of("256x32")
        for bit in (4, 5):
            contents = after_test()
            values = [0x55555555] * 100 + [0xAAAAAAAA] * 156
            contents[index] = (values, [0] * 256)
            self.assertEqual(run_one(index, Fault("mask0", 0, bit), contents)[:2], (True, 100))
            self.assertEqual(run_one(index, Fault("mask0", 0, bit))[:2], (True, 0))
        unknown = after_test()
        unknown[index] = ([0] * 256, [0xFFFFFFFF] * 256)
        with self.assertRaises(vpa_memory_test.Undecided):
            run_one(index, Fault("mask0", 0, 3), unknown)

    def test_current_macros_see_64_words(self):
        index = macro_of("64x64")
        self.assertEqual(run_one(index, Fault("two_words", 63, 0, 0))[:2], (True, 63))
        with self.assertRaises(ValueError):
            run_one(index, Fault("stuck0", 64, 0))
        with self.assertRaises(ValueError):
            Fault("wrong", 0)

    def test_contents_after_a_fault(self):
        faults = [Fault("stuck1", 12, 0)] + [None] * 7
        result = vpa_memory_test.run(after_test(), faults)
        self.assertEqual((result.failed[:2], result.addresses[:2]), ([True, False], [12, 0]))
        self.assertEqual(result.macros[0].values[12], 0xAAAAAAAAAAAAAAAB)
        self.assertEqual(result.macros[0].values[13], 0xAAAAAAAAAAAAAAAA)
        self.assertEqual(result.macros[1].values[12], 0xAAAAAAAAAAAAAAAA)

    def test_fault_file_round_trip(self):
        import tempfile
        faults = {2: [Fault("state", 1, 2, 3, 4, 3)] + [None] * 6 + [Fault("mask0", 0, 47)],
                  5: [None] * 4 + [Fault("no_word", 63)] + [None] * 3}
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "case.fault")
            vpa_memory_test.write_faults(path, faults, "// faults")
            self.assertEqual(vpa_memory_test.read_faults(path), faults)


class TestPacket(unittest.TestCase):
    def test_fault_free_test(self):
        model = filled_model(7, 9)
        model.west(config_header(0x4321), True)
        model.west(test_header(), True)
        self.assertEqual(model.beats, [(TEST_CYCLES, 4 << 124)])
        self.assertEqual(model.window[200], [0xAA] * 32)
        self.assertEqual(model.current[63], [0xAA] * 16)
        self.assertEqual((model.coef[0], model.command[255]), (0xAAAAAAAA, 0xAAAAAAAAAAAA))
        self.assertEqual((model.errors, model.job), (0, 0x4321))

    # After a test every command decodes as a NOP, so a walk from address 2 round to an END at 0 takes 254 slots
    def test_commands_after_a_test(self):
        model = Vpa()
        model.west(test_header(), True)
        beats = run(model, [end(), end()], address=0)
        model.west(start_header(2), True)
        self.assertEqual(model.beats[-1][0], 254)

    def test_malformed_test_packets(self):
        cases = {
            "N = 1 with in_last": [(test_header(1), True)],
            "no in_last": [(test_header(), False), (test_header(), True)],
            "in_last early": [(test_header(3), False), (0, False), (0, True)],
            "in_last on beat N - 1": [(test_header(2), False), (0, False), (0, True)],
            "wrong marker": [(header(TYPE_TEST, 0, 0, 0, marker=0x5658), True)],
        }
        for name, beats in cases.items():
            with self.subTest(name):
                model = filled_model()
                for data, last in beats:
                    model.west(data, last)
                model.west(config_header(0x77), True)
                self.assertEqual((model.errors, model.job, model.beats, model.window[0][0]), (1, 0x77, [], 0))
        for packet_type in (7, 9):
            model = filled_model()
            model.west(header(packet_type, 0, 0, 0), True)
            self.assertEqual((model.errors, model.beats), (1, []))

    # The error count, job, loops, generators and status counts stay as they were
    def test_state_kept(self):
        model = filled_model()
        model.west(header(0, 0, 0, 0), True)
        run(model, [setg(T, (0, 0, 0), 0x5A), setl(2, 3, 9, 10), end()])
        model.west(test_header(), True)
        after = [nop()] * 9 + [vop(ALU_ADD, 0, 0, 2, 0, 0, CONDITION_ALWAYS, 0, 0, 0, immediate=1), nop(), end()]
        send(model, TYPE_WIN_LOAD, 0, window_beats([[0] * 32]))
        beats = run(model, after)
        self.assertEqual([field(data, 119, 112) for _, data in beats], [0x5A] * 4)
        self.assertEqual(field(beats[-1][1], 31, 16), 1)
        self.assertEqual(len(beats), 4)

    def test_faults_by_test_number(self):
        model = filled_model()
        model.memory_faults = {2: [None] * 6 + [Fault("no_word", 77)] + [None]}
        model.west(test_header(), True)
        model.west(test_header(), True)
        model.west(test_header(), True)
        self.assertEqual([data for _, data in model.beats], [4 << 124, (4 << 124) | (77 << 56) | 0x40, 4 << 124])

    def test_reset_in_test(self):
        commands = command_beats([end(), end()])
        for delay, beats in ((5, 0), (TEST_CYCLES - 1, 0), (TEST_CYCLES, 1)):
            lines = [(KIND_SYNC, 0), (KIND_TEST, test_header()), (KIND_RESET_TEST, delay | (2 << 32)),
                     (KIND_BEAT, header(TYPE_CMD_LOAD, 1, 0, 0)), (KIND_LAST, commands[0]),
                     (KIND_START, start_header(0))]
            model = simulate(lines)
            self.assertEqual(len([data for _, data in model.beats if data >> 124 == 4]), beats)
            self.assertEqual(model.window[0][0], 0xAA if beats else None)
        with self.assertRaises(ValueError):
            simulate([(KIND_TEST, test_header()), (KIND_BEAT, config_header(1)), (KIND_RESET_TEST, 9)])


# Run with progress lines and a total
class Progress(unittest.TextTestResult):
    def addSuccess(self, test):
        super().addSuccess(test)
        print("pass %s" % test.id(), flush=True)

    def addFailure(self, test, error):
        super().addFailure(test, error)
        print("FAIL %s" % test.id(), flush=True)

    def addError(self, test, error):
        super().addError(test, error)
        print("FAIL %s (error)" % test.id(), flush=True)

    def addSubTest(self, test, subtest, error):
        super().addSubTest(test, subtest, error)
        if error is not None:
            print("FAIL %s" % subtest.id(), flush=True)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    runner = unittest.TextTestRunner(resultclass=Progress, verbosity=0, stream=sys.stderr)
    result = runner.run(suite)
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 0 if result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
