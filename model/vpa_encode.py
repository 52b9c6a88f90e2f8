# VPA packet and command encoding

from vpa_model import (MARKER, TYPE_CONFIG, TYPE_COEF_LOAD, TYPE_CMD_LOAD, TYPE_WIN_LOAD, TYPE_CUR_LOAD,
                       TYPE_START, OP_VOP, OP_SAD, OP_SINIT, OP_MVOUT, OP_SETL, OP_SETG, OP_END)


def put(value, high, low):
    width = high - low + 1
    return (value & ((1 << width) - 1)) << low


# Header beats
def header(packet_type, length=0, address=0, argument=0, marker=MARKER, filler=0):
    return (put(marker, 127, 112) | put(packet_type, 111, 104) | put(length, 103, 96)
            | put(address, 95, 88) | put(argument, 87, 72) | put(filler, 71, 0))


def config_header(job, filler=0):
    return header(TYPE_CONFIG, 0, 0, job, filler=filler)


def start_header(address, filler=0):
    return header(TYPE_START, 0, address, 0, filler=filler)


# Payload beats
def coef_beats(words):
    words = list(words) + [0] * (-len(words) % 4)
    beats = []
    for index in range(0, len(words), 4):
        beat = 0
        for quarter in range(4):
            beat |= put(words[index + quarter], 32 * quarter + 31, 32 * quarter)
        beats.append(beat)
    return beats


def command_beats(commands, fillers=None):
    commands = list(commands) + [0] * (len(commands) % 2)
    beats = []
    for index in range(0, len(commands), 2):
        filler = fillers[index // 2] if fillers else 0
        beats.append(put(commands[index], 47, 0) | put(commands[index + 1], 95, 48) | put(filler, 127, 96))
    return beats


def window_beats(rows):
    beats = []
    for row in rows:
        for half in range(2):
            beat = 0
            for byte in range(16):
                beat |= put(row[16 * half + byte], 8 * byte + 7, 8 * byte)
            beats.append(beat)
    return beats


def current_beats(rows):
    beats = []
    for row in rows:
        beat = 0
        for pixel in range(16):
            beat |= put(row[pixel], 8 * pixel + 7, 8 * pixel)
        beats.append(beat)
    return beats


LOAD_TYPES = {"coef": TYPE_COEF_LOAD, "command": TYPE_CMD_LOAD, "window": TYPE_WIN_LOAD,
              "current": TYPE_CUR_LOAD}


# Commands
def vop(operation, a_format=0, stride=0, b_select=0, accumulate=0, clear=0, emit=1, shift=0,
        unsigned_byte=0, window=0, coef=0, immediate=None, low_bit=0):
    word = (put(OP_VOP, 47, 44) | put(operation, 43, 41) | put(a_format, 40, 39) | put(stride, 38, 35)
            | put(b_select, 34, 33) | put(accumulate, 32, 32) | put(clear, 31, 30) | put(emit, 29, 28)
            | put(shift, 27, 23) | put(unsigned_byte, 22, 22) | put(window, 21, 9))
    if immediate is not None:
        return word | put(immediate, 8, 0)
    return word | put(coef, 8, 1) | put(low_bit, 0, 0)


def sad(clear, emit, window, current, filler=0):
    return (put(OP_SAD, 47, 44) | put(clear, 43, 42) | put(emit, 41, 40) | put(window, 39, 27)
            | put(current, 26, 21) | put(filler, 20, 0))


def sinit(row, column, filler=0):
    return put(OP_SINIT, 47, 44) | put(row, 43, 36) | put(column, 35, 31) | put(filler, 30, 0)


def mvout(filler=0):
    return put(OP_MVOUT, 47, 44) | put(filler, 43, 0)


def end(filler=0):
    return put(OP_END, 47, 44) | put(filler, 43, 0)


def nop(opcode=0, filler=0):
    return put(opcode, 47, 44) | put(filler, 43, 0)


def setl(level, count, start, end_address, filler=0):
    return (put(OP_SETL, 47, 44) | put(level, 43, 42) | put(count - 1, 41, 34) | put(start, 33, 26)
            | put(end_address, 25, 18) | put(filler, 17, 0))


def setg(generator, strides, base):
    return (put(OP_SETG, 47, 44) | put(generator, 43, 42) | put(strides[0], 41, 32) | put(strides[1], 31, 22)
            | put(strides[2], 21, 12) | put(base, 11, 0))
