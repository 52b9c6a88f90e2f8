# VPA memory self-test model

import sys

# Macros in the order of the memory test beat: instance, words, bits
MACROS = (
    ("u_bank0", 256, 64),
    ("u_bank1", 256, 64),
    ("u_bank2", 256, 64),
    ("u_bank3", 256, 64),
    ("u_cur0", 64, 64),
    ("u_cur1", 64, 64),
    ("u_coef", 256, 32),
    ("u_cmd", 256, 48),
)
KINDS = {"256x64": (0, 1, 2, 3), "64x64": (4, 5), "256x32": (6,), "256x48": (7,)}

# One address sequence for all eight, 26 operations a word made every second cycle from edge h + 4, and the
# beat in out_data at h + 13,317
SEQUENCE_WORDS = 256
OPERATIONS = 26 * SEQUENCE_WORDS
FIRST_OPERATION = 4
OPERATION_CYCLES = 2
TEST_CYCLES = 13317

BEAT_TEST = 4

# Data values as (even bits, odd bits)
ALTERNATING = (1, 0)
SOLID = (0, 0)
EVEN_MASK = (1, 0)
ODD_MASK = (0, 1)
ALL_MASK = (1, 1)

# Fault classes. Cells are (address, bit). A coupling fault's value holds in bit 0 the aggressor's
# transition (1 rising, 0 falling) or state, and in bit 1 the value forced into the victim. The victim
# may sit in the aggressor's word; a write that writes the victim too leaves it the written value.
FAULT_CLASSES = ("stuck0", "stuck1", "no_rise", "no_fall", "no_word", "other_word", "two_words",
                 "inversion", "idempotent", "state", "mask0", "mask1")


class Undecided(Exception):
    pass


class Fault:
    def __init__(self, kind, address=0, bit=0, other_address=0, other_bit=0, value=0):
        if kind not in FAULT_CLASSES:
            raise ValueError("unknown fault class %s" % kind)
        self.kind = kind
        self.address = address
        self.bit = bit
        self.other_address = other_address
        self.other_bit = other_bit
        self.value = value

    def fields(self):
        return (self.kind, self.address, self.bit, self.other_address, self.other_bit, self.value)

    def __eq__(self, other):
        return isinstance(other, Fault) and self.fields() == other.fields()

    def __repr__(self):
        return "Fault(%s)" % ", ".join(repr(item) for item in self.fields())

    def coupling(self):
        return self.kind in ("inversion", "idempotent", "state")

    def inside_word(self):
        return self.coupling() and self.address == self.other_address

    def check(self, words, width):
        addresses = [self.address]
        bits = [self.bit]
        if self.kind in ("other_word", "two_words") or self.coupling():
            addresses.append(self.other_address)
        if self.coupling():
            bits.append(self.other_bit)
        if any(not 0 <= address < words for address in addresses) or any(not 0 <= bit < width for bit in bits):
            raise ValueError("%r lies outside a macro of %d x %d" % (self, words, width))
        if self.kind in ("other_word", "two_words") and addresses[0] == addresses[1]:
            raise ValueError("%r needs two different words" % self)
        if self.coupling() and (addresses[0], bits[0]) == (addresses[1], bits[1]):
            raise ValueError("%r needs two different cells" % self)


def pattern(width, values):
    even, odd = values
    word = 0
    for bit in range(width):
        if (even, odd)[bit % 2]:
            word |= 1 << bit
    return word


def inverse(values):
    return (1 - values[0], 1 - values[1])


# Operations of the test in order: (element, address, write, data, mask), data and mask as (even, odd)
def march():
    operations = []
    for number, background in enumerate((ALTERNATING, SOLID)):
        base = 6 * number
        flipped = inverse(background)
        elements = [
            (False, [(True, background)]),
            (False, [(False, background), (True, flipped)]),
            (False, [(False, flipped), (True, background)]),
            (True, [(False, background), (True, flipped)]),
            (True, [(False, flipped), (True, background)]),
            (False, [(False, background)]),
        ]
        for offset, (descending, steps) in enumerate(elements):
            order = range(SEQUENCE_WORDS - 1, -1, -1) if descending else range(SEQUENCE_WORDS)
            for address in order:
                for write, data in steps:
                    operations.append((base + offset, address, write, data, ALL_MASK))

    # Bit-mask element: each parity moves while the other is held
    mask_steps = [(True, ALL_MASK, EVEN_MASK), (False, (1, 0), ALL_MASK),
                  (True, (0, 1), ODD_MASK), (False, (1, 1), ALL_MASK),
                  (True, SOLID, EVEN_MASK), (False, (0, 1), ALL_MASK)]
    for address in range(SEQUENCE_WORDS):
        for write, data, mask in mask_steps:
            operations.append((12, address, write, data, mask))
    return operations


MARCH = march()


# Name of an operation of the march, as the block specification numbers its steps
def operation_name(index):
    element, address = MARCH[index][:2]
    if element == 12:
        return "M6 read %d" % ((index - 20 * SEQUENCE_WORDS - 6 * address) // 2 + 1)
    return "M%d %s" % (element % 6, "alternating" if element < 6 else "solid")


# One macro with at most one fault. A word is a value and a mask of unknown bits.
class Macro:
    def __init__(self, words, width, values=None, unknown=None, fault=None):
        self.words = words
        self.width = width
        self.full = (1 << width) - 1
        self.values = list(values) if values is not None else [0] * words
        self.unknown = list(unknown) if unknown is not None else [self.full] * words
        self.fault = fault
        if fault is not None:
            fault.check(words, width)

    def bit(self, address, bit):
        if self.unknown[address] >> bit & 1:
            return None
        return self.values[address] >> bit & 1

    def set_bit(self, address, bit, value):
        mask = 1 << bit
        if value is None:
            self.unknown[address] |= mask
            self.values[address] &= ~mask
            return
        self.unknown[address] &= ~mask
        self.values[address] = (self.values[address] & ~mask) | (value << bit)

    # Words that an address reaches
    def decode(self, address):
        fault = self.fault
        if fault is not None and address == fault.address:
            if fault.kind == "no_word":
                return []
            if fault.kind == "other_word":
                return [fault.other_address]
            if fault.kind == "two_words":
                return [fault.address, fault.other_address]
        return [address]

    def write(self, address, data, mask):
        fault = self.fault
        kind = fault.kind if fault is not None else None
        if kind == "mask0":
            mask &= ~(1 << fault.bit)
        elif kind == "mask1":
            mask |= 1 << fault.bit
        for word in self.decode(address):
            aggressor = fault is not None and word == fault.address
            before = self.bit(word, fault.bit) if aggressor else None
            self.values[word] = (self.values[word] & ~mask) | (data & mask)
            self.unknown[word] &= ~mask
            if not aggressor:
                continue
            after = self.bit(word, fault.bit)

            # Faults of the word's own cell
            if kind == "stuck0":
                self.set_bit(word, fault.bit, 0)
            elif kind == "stuck1":
                self.set_bit(word, fault.bit, 1)
            elif kind == "no_rise":
                self.set_bit(word, fault.bit, and3(before, after))
            elif kind == "no_fall":
                self.set_bit(word, fault.bit, or3(before, after))

            # Aggressor transitions, on a victim that this write does not write
            written = fault.other_address == word and mask >> fault.other_bit & 1
            if kind in ("inversion", "idempotent") and not written:
                target = fault.value & 1
                if before is None or after is None:
                    moved = None if after in (None, target) else False
                else:
                    moved = before != target and after == target
                victim = self.bit(fault.other_address, fault.other_bit)
                if kind == "inversion":
                    if moved is None:
                        victim = None
                    elif moved and victim is not None:
                        victim = 1 - victim
                else:
                    forced = fault.value >> 1 & 1
                    if moved is None and victim != forced:
                        victim = None
                    elif moved:
                        victim = forced
                self.set_bit(fault.other_address, fault.other_bit, victim)

        # State coupling holds after every write
        if kind == "state":
            state = self.bit(fault.address, fault.bit)
            forced = fault.value >> 1 & 1
            victim = self.bit(fault.other_address, fault.other_bit)
            if state == fault.value & 1:
                self.set_bit(fault.other_address, fault.other_bit, forced)
            elif state is None and victim != forced:
                self.set_bit(fault.other_address, fault.other_bit, None)

    # A read of no word gives 0, and a read of two words their AND
    def read(self, address):
        words = self.decode(address)
        if not words:
            return 0, 0
        zeros = 0
        ones = self.full
        for word in words:
            zeros |= ~self.values[word] & ~self.unknown[word] & self.full
            ones &= self.values[word] & ~self.unknown[word]
        return ones, self.full & ~zeros & ~ones


def and3(first, second):
    if first == 0 or second == 0:
        return 0
    if first is None or second is None:
        return None
    return 1


def or3(first, second):
    if first == 1 or second == 1:
        return 1
    if first is None or second is None:
        return None
    return 0


class Result:
    def __init__(self, failed, addresses, macros, operations=None):
        self.failed = failed
        self.addresses = addresses
        self.macros = macros
        self.operations = operations or [None] * len(failed)

    def payload(self):
        data = 0
        for index in range(len(MACROS)):
            if self.failed[index]:
                data |= 1 << index
                data |= self.addresses[index] << (8 * index + 8)
        return data

    def beat(self):
        return (BEAT_TEST << 124) | self.payload()


# Run the test on one macro: whether it failed, the first failing address and the index of the read
def run_macro(macro):
    patterns = {}
    first = None
    operation = None
    for index, (element, address, write, data, mask) in enumerate(MARCH):
        if address >= macro.words:
            continue
        key = (data, mask)
        if key not in patterns:
            patterns[key] = (pattern(macro.width, data), pattern(macro.width, mask))
        data_word, mask_word = patterns[key]
        if write:
            macro.write(address, data_word, mask_word)
            continue
        if first is not None:
            continue
        value, unknown = macro.read(address)
        if (value ^ data_word) & ~unknown & macro.full:
            first = address
            operation = index
        elif unknown:
            raise Undecided("read of address %d in element %d depends on unknown bits %x" % (address, element, unknown))
    return first is not None, first or 0, operation


# Run the test on eight macros, given as (values, unknown) word lists, with a fault or None for each. The
# macros run apart, since they share only the address sequence; a macro's march goes on after its first
# failing read, so that the contents after the test are known.
def run(contents, faults=None):
    faults = faults or [None] * len(MACROS)
    failed = []
    addresses = []
    operations = []
    macros = []
    for (name, words, width), (values, unknown), fault in zip(MACROS, contents, faults):
        macro = Macro(words, width, values, unknown, fault)
        try:
            result = run_macro(macro)
        except Undecided as error:
            raise Undecided("%s: %s" % (name, error))
        failed.append(result[0])
        addresses.append(result[1])
        operations.append(result[2])
        macros.append(macro)
    return Result(failed, addresses, macros, operations)


def fault_free(contents=None):
    if contents is None:
        contents = [([0] * words, [(1 << width) - 1] * words) for _, words, width in MACROS]
    return run(contents)


# Fault files: one fault a line, as INSTANCE TEST CLASS ADDRESS BIT OTHER_ADDRESS OTHER_BIT VALUE
def write_faults(path, faults, banner):
    with open(path, "w") as handle:
        handle.write(banner + "\n")
        for test in sorted(faults):
            for index, fault in enumerate(faults[test]):
                if fault is None:
                    continue
                handle.write("%s %d %s %d %d %d %d %d\n" % ((MACROS[index][0], test) + fault.fields()))


def read_faults(path):
    faults = {}
    names = [name for name, _, _ in MACROS]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].split()
            if not text:
                continue
            if len(text) != 8 or text[0] not in names:
                raise ValueError("%s:%d: expected INSTANCE TEST CLASS and five numbers" % (path, number))
            test = int(text[1])
            entry = faults.setdefault(test, [None] * len(MACROS))
            index = names.index(text[0])
            if entry[index] is not None:
                raise ValueError("%s:%d: a second fault of %s in test %d" % (path, number, text[0], test))
            entry[index] = Fault(text[2], *[int(item) for item in text[3:]])
            entry[index].check(MACROS[index][1], MACROS[index][2])
    return faults


# Show the beat of a test with the faults of a file
def main(arguments):
    if len(arguments) != 1:
        print("usage: vpa_memory_test.py FAULTS")
        return 2
    for test, faults in sorted(read_faults(arguments[0]).items()):
        contents = [([pattern(width, (0, 1))] * words, [0] * words) for _, words, width in MACROS]
        result = run(contents, faults)
        print("test %d after a fault-free test: beat %032x" % (test, result.beat()))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
