# Reference model of trch_mux

import functools
import math
import os

DTX = 2
SYNC_CODE = 0xB
# The environment's LANES models a design built with another lane count
LANES = int(os.environ.get("LANES", "3"))
FRAME_SLOTS = 15
BUFFER_WORDS = 512

TRCH_WRITE = 0
CELL_WRITE = 1
TRANSPORT_BLOCK = 2

CONVOLUTIONAL_HALF = 0
CONVOLUTIONAL_THIRD = 1
TURBO = 2

FLAG_NAMES = [
    "hdr_error", "len_error", "cfg_reject", "tb_reject", "no_lane",
    "tti_early", "tti_late", "tti_closed", "tti_missing", "rm_overflow",
    "frame_overflow", "eg_overrun", "eg_unbuilt", "build_overrun",
    "bist_blocked",
]
FLAG_BIT = {name: bit for bit, name in enumerate(FLAG_NAMES)}
FLAG_MASK = (1 << len(FLAG_NAMES)) - 1

CRC_LENGTHS = {0: 0, 1: 8, 2: 12, 3: 16, 4: 24}

# generator polynomials without their D^L term
CRC_POLYNOMIALS = {8: 0x9B, 12: 0x80F, 16: 0x1021, 24: 0x800063}

# octal generators, the most significant bit taps the current input
CONVOLUTIONAL_GENERATORS = {
    CONVOLUTIONAL_HALF: (0o561, 0o753),
    CONVOLUTIONAL_THIRD: (0o557, 0o663, 0o711),
}
CONVOLUTIONAL_TAIL = 8
TURBO_TAIL = 12

FIRST_PERMUTATION = {
    1: [0],
    2: [0, 1],
    4: [0, 2, 1, 3],
    8: [0, 4, 2, 6, 1, 5, 3, 7],
}

SECOND_COLUMNS = 30
SECOND_PERMUTATION = [
    0, 20, 10, 5, 15, 25, 3, 13, 23, 8, 18, 28, 1, 11, 21,
    6, 16, 26, 4, 14, 24, 19, 9, 29, 12, 2, 7, 22, 27, 17,
]

INTER_ROW_5 = [4, 3, 2, 1, 0]
INTER_ROW_10 = [9, 8, 7, 6, 5, 4, 3, 2, 1, 0]
INTER_ROW_20_B = [19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 16, 13, 17, 15, 3, 1, 6, 11, 8, 10]
INTER_ROW_20_A = [19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 10, 8, 13, 17, 3, 1, 16, 6, 15, 11]

# rows i = 0 to 31, columns M(i,0) to M(i,9)
TFCI_BASIS = [
    "1000010000", "0100011000", "1100010001", "0010011011",
    "1010010001", "0110010010", "1110010100", "0001010110",
    "1001011110", "0101011011", "1101010011", "0011010110",
    "1011010101", "0111011001", "1111011111", "1000111100",
    "0100111101", "1100111010", "0010110111", "1010110101",
    "0110110011", "1110110111", "0001110100", "1001111101",
    "0101111010", "1101111001", "0011110010", "1011111100",
    "0111111110", "1111111111", "0000010000", "0000111000",
]


class ModelError(Exception):
    pass


class ScriptTimingError(ModelError):
    """A script whose outcome would depend on cycle timing inside the design."""


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def parity32(word):
    return bin(word & 0xFFFFFFFF).count("1") & 1


# CRC attachment

def crc_parity(bits, length):
    if length == 0:
        return []
    polynomial = CRC_POLYNOMIALS[length]
    top = 1 << (length - 1)
    mask = (1 << length) - 1
    register = 0
    for bit in bits:
        feedback = bit ^ (1 if register & top else 0)
        register = (register << 1) & mask
        if feedback:
            register ^= polynomial
    # register bit j is the coefficient of D^j, so p(L) is bit 0 and goes first
    return [(register >> j) & 1 for j in range(length)]


def attach_crc(bits, length):
    return list(bits) + crc_parity(bits, length)


# code-block segmentation

def segment(bits, coding):
    total = len(bits)
    if total == 0:
        return []
    limit = 5114 if coding == TURBO else 504
    if coding == TURBO and total < 40:
        count, size = 1, 40
    else:
        count = ceil_div(total, limit)
        size = ceil_div(total, count)
    padded = [0] * (count * size - total) + list(bits)
    return [padded[r * size:(r + 1) * size] for r in range(count)]


# convolutional coding

def convolutional_encode(bits, coding):
    generators = CONVOLUTIONAL_GENERATORS[coding]
    state = 0
    output = []
    for bit in list(bits) + [0] * CONVOLUTIONAL_TAIL:
        window = (bit << 8) | state
        for generator in generators:
            output.append(parity32(window & generator))
        state = window >> 1
    return output


# turbo code internal interleaver

def is_prime(number):
    if number < 2:
        return False
    divisor = 2
    while divisor * divisor <= number:
        if number % divisor == 0:
            return False
        divisor += 1
    return True


def prime_factors(number):
    factors = set()
    divisor = 2
    while divisor * divisor <= number:
        while number % divisor == 0:
            factors.add(divisor)
            number //= divisor
        divisor += 1
    if number > 1:
        factors.add(number)
    return factors


def primitive_root(prime):
    factors = prime_factors(prime - 1)
    for candidate in range(2, prime):
        if all(pow(candidate, (prime - 1) // f, prime) != 1 for f in factors):
            return candidate
    raise ModelError("no primitive root for %d" % prime)


TURBO_PRIMES = [p for p in range(7, 258) if is_prime(p)]


def turbo_dimensions(size):
    if not 40 <= size <= 5114:
        raise ModelError("turbo block size %d out of range" % size)
    if size <= 159:
        rows = 5
    elif size <= 200 or 481 <= size <= 530:
        rows = 10
    else:
        rows = 20
    if 481 <= size <= 530:
        prime = 53
        columns = prime
    else:
        prime = next(p for p in TURBO_PRIMES if size <= rows * (p + 1))
        if size <= rows * (prime - 1):
            columns = prime - 1
        elif size <= rows * prime:
            columns = prime
        else:
            columns = prime + 1
    return rows, prime, columns


def inter_row_pattern(size, rows):
    if rows == 5:
        return INTER_ROW_5
    if rows == 10:
        return INTER_ROW_10
    if 2281 <= size <= 2480 or 3161 <= size <= 3210:
        return INTER_ROW_20_B
    return INTER_ROW_20_A


def build_interleaver(size):
    """Return the list of original positions in interleaved order."""
    rows, prime, columns = turbo_dimensions(size)
    root = primitive_root(prime)

    # base sequence s(j)
    base = [1]
    for _ in range(1, prime - 1):
        base.append(root * base[-1] % prime)

    # primes q(i) and their permuted order r(i)
    primes = [1]
    candidate = 6
    while len(primes) < rows:
        candidate += 1
        if candidate > primes[-1] and is_prime(candidate) and math.gcd(candidate, prime - 1) == 1:
            primes.append(candidate)
    pattern = inter_row_pattern(size, rows)
    steps = [0] * rows
    for i in range(rows):
        steps[pattern[i]] = primes[i]

    # intra-row permutations U(i, j)
    intra = []
    for i in range(rows):
        row = [base[(j * steps[i]) % (prime - 1)] for j in range(prime - 1)]
        if columns == prime:
            row.append(0)
        elif columns == prime + 1:
            row.append(0)
            row.append(prime)
        else:
            row = [value - 1 for value in row]
        intra.append(row)
    if columns == prime + 1 and size == rows * columns:
        last = intra[rows - 1]
        last[prime], last[0] = last[0], last[prime]

    # read column by column, rows in inter-row order, pruning dummy bits
    order = []
    for column in range(columns):
        for permuted_row in range(rows):
            row = pattern[permuted_row]
            position = row * columns + intra[row][column]
            if position < size:
                order.append(position)
    return order


@functools.lru_cache(maxsize=64)
def turbo_interleaver(size):
    return tuple(build_interleaver(size))


# turbo coding

def _constituent_step(state, bit):
    first, second, third = state
    feedback = second ^ third
    value = bit ^ feedback
    parity = value ^ first ^ third
    return (value, first, second), parity


def _constituent_tail(state):
    first, second, third = state
    feedback = second ^ third
    parity = first ^ third
    return (0, first, second), feedback, parity


def turbo_encode(bits):
    size = len(bits)
    order = turbo_interleaver(size)
    upper = (0, 0, 0)
    lower = (0, 0, 0)
    output = []
    for k in range(size):
        upper, parity = _constituent_step(upper, bits[k])
        lower, interleaved_parity = _constituent_step(lower, bits[order[k]])
        output += [bits[k], parity, interleaved_parity]
    for _ in range(3):
        upper, systematic, parity = _constituent_tail(upper)
        output += [systematic, parity]
    for _ in range(3):
        lower, systematic, parity = _constituent_tail(lower)
        output += [systematic, parity]
    return output


def encode_blocks(blocks, coding):
    output = []
    for block in blocks:
        if coding == TURBO:
            output += turbo_encode(block)
        else:
            output += convolutional_encode(block, coding)
    return output


def coded_length(block_size, block_count, crc_length, coding):
    total = block_count * (block_size + crc_length)
    if total == 0:
        return 0
    if coding == TURBO:
        if total < 40:
            return 3 * 40 + TURBO_TAIL
        count = ceil_div(total, 5114)
        return count * (3 * ceil_div(total, count) + TURBO_TAIL)
    count = ceil_div(total, 504)
    rate = 2 if coding == CONVOLUTIONAL_HALF else 3
    return count * rate * (ceil_div(total, count) + CONVOLUTIONAL_TAIL)


# rate matching

def rate_match_counts(length, puncture, initial, plus, minus, limit):
    """Copies of each input bit (0 punctured), stopping once limit is passed."""
    counts = []
    error = initial
    produced = 0
    for _ in range(length):
        error -= minus
        if puncture:
            if error <= 0:
                error += plus
                counts.append(0)
                continue
            counts.append(1)
            produced += 1
        else:
            copies = 1
            if error <= 0:
                if plus <= 0:
                    copies += limit + 1
                else:
                    repeats = (-error) // plus + 1
                    error += repeats * plus
                    copies += repeats
            counts.append(copies)
            produced += copies
        if produced > limit:
            break
    return counts


def rate_match(bits, coding, puncture, parameters, limit):
    if coding == TURBO and puncture:
        streams = [[], [], []]
        for position in range(len(bits)):
            streams[position % 3].append(position)
        counts = [0] * len(bits)
        for stream in (1, 2):
            initial, plus, minus = parameters[stream]
            stream_counts = rate_match_counts(
                len(streams[stream]), True, initial, plus, minus, len(bits))
            for index, position in enumerate(streams[stream]):
                counts[position] = stream_counts[index]
        # systematic bits are never punctured
        for position in streams[0]:
            counts[position] = 1
    else:
        initial, plus, minus = parameters[0]
        counts = rate_match_counts(len(bits), puncture, initial, plus, minus, limit)
    output = []
    for index, copies in enumerate(counts):
        output += [bits[index]] * copies
        if len(output) > limit:
            break
    return output


def code_tti(blocks, coding, crc_length, puncture, parameters, allocation):
    """Return the stored TTI (bits with DTX marks), the overflow flag and the coded-bit count."""
    concatenated = []
    for block in blocks:
        concatenated += attach_crc(block, crc_length)
    coded = encode_blocks(segment(concatenated, coding), coding)
    matched = rate_match(coded, coding, puncture, parameters, allocation)
    overflow = len(matched) > allocation
    stored = matched[:allocation] + [DTX] * max(0, allocation - len(matched))
    return stored, overflow, len(coded)


# frame building

def first_interleave_frame(tti_bits, frames, frame_index, count):
    column = FIRST_PERMUTATION[frames][frame_index]
    return [tti_bits[j * frames + column] for j in range(count)]


def second_interleave(bits):
    size = len(bits)
    rows = ceil_div(size, SECOND_COLUMNS)
    output = []
    for column in range(SECOND_COLUMNS):
        source = SECOND_PERMUTATION[column]
        for row in range(rows):
            position = row * SECOND_COLUMNS + source
            if position < size:
                output.append(bits[position])
    return output


def tfci_codeword(tfci):
    word = 0
    for i in range(32):
        bit = 0
        for n in range(10):
            if (tfci >> n) & 1 and TFCI_BASIS[i][n] == "1":
                bit ^= 1
        word |= bit << i
    return word


# packet encoding

def header_word(kind, fields):
    word = (SYNC_CODE << 28) | ((kind & 3) << 26) | (fields & 0x3FFFFFE)
    if parity32(word) == 0:
        word |= 1
    return word


def trch_entries(enable=1, cell=0, order=0, tti=0, coding=0, crc=0,
                 buffer=0, base=0, allocation=0):
    entry0 = (enable & 1) | (cell & 3) << 1 | (order & 7) << 3 | (tti & 3) << 6 \
        | (coding & 3) << 8 | (crc & 7) << 10
    entry1 = (buffer & 3) | (base & 0x1FF) << 2 | (allocation & 0x7FFF) << 11
    return entry0, entry1


def trch_write_packet(trch, entry0, entry1):
    return [
        header_word(TRCH_WRITE, (trch & 31) << 20),
        entry0 & 0xFFFFFFFF, entry0 >> 32,
        entry1 & 0xFFFFFFFF, entry1 >> 32,
    ]


def cell_write_packet(cell, enable, frame_bits, base, tfci, activation):
    return [
        header_word(CELL_WRITE, (cell & 3) << 20),
        (enable & 1) | (frame_bits & 0x7FFF) << 1 | (base & 0x1FF) << 16,
        (tfci & 0x3FF) | (activation & 0xFF) << 16,
    ]


def block_words(bits):
    words = []
    for start in range(0, len(bits), 32):
        chunk = bits[start:start + 32]
        word = 0
        for index, bit in enumerate(chunk):
            word |= bit << (31 - index)
        words.append(word)
    return words


def tti_header_words(cfn, count, size, puncture, parameters):
    words = [(cfn & 0xFF) | (count & 0x3F) << 8 | (size & 0x1FFF) << 14 | (puncture & 1) << 27]
    for stream in range(3):
        for value in parameters[stream]:
            words.append(value & 0x3FFFF)
    return words


def transport_block_packet(trch, first, block, tti_header=None):
    words = [header_word(TRANSPORT_BLOCK, (trch & 31) << 20 | (first & 1) << 19)]
    if first:
        words += tti_header
    return words + block_words(block)


# block state

class TrchEntry:
    def __init__(self, entry0=0, entry1=0):
        self.entry0 = entry0
        self.entry1 = entry1
        self.enable = entry0 & 1
        self.cell = (entry0 >> 1) & 3
        self.order = (entry0 >> 3) & 7
        self.tti = (entry0 >> 6) & 3
        self.frames = 1 << self.tti
        self.coding = (entry0 >> 8) & 3
        self.crc = (entry0 >> 10) & 7
        self.buffer = entry1 & 3
        self.base = (entry1 >> 2) & 0x1FF
        self.allocation = (entry1 >> 11) & 0x7FFF

    @property
    def words(self):
        return ceil_div(self.allocation, 32)

    @property
    def crc_length(self):
        return CRC_LENGTHS.get(self.crc, 0)


class CellSet:
    def __init__(self, enable, frame_bits, base, tfci, activation):
        self.enable = enable
        self.frame_bits = frame_bits
        self.base = base
        self.tfci = tfci
        self.activation = activation

    @property
    def words(self):
        return ceil_div(self.frame_bits, 32)

    def region(self):
        if not self.enable:
            return None
        return (self.base, self.base + self.words)


class Tti:
    def __init__(self, trch, entry, cfn, count, size, puncture, parameters):
        self.trch = trch
        self.entry = entry
        self.cfn = cfn
        self.frames = entry.frames
        self.count = count
        self.size = size
        self.puncture = puncture
        self.parameters = parameters
        self.blocks = []
        self.state = "empty" if count == 0 else "writing"
        self.open = count > 0
        self.bits = None
        self.overflow = False
        self.coded_bits = 0


class Frame:
    def __init__(self, cfn, shadow, bits, ready_at):
        self.cfn = cfn
        self.shadow = shadow
        self.bits = bits
        self.ready_at = ready_at


class Packet:
    def __init__(self, kind, needed, **fields):
        self.kind = kind
        self.needed = needed
        self.words = []
        self.phase = "payload"
        self.__dict__.update(fields)


def _overlap(first, second):
    return first is not None and second is not None \
        and first[0] < second[1] and second[0] < first[1]


class TrchModel:
    """Transaction-level model of the block, driven by the records of a test script."""

    BUILD_MARGIN = 400
    BUILD_PER_TRCH = 40
    SETTLE_CYCLES = 300
    FLAG_SETTLE_CYCLES = 400
    TAP_READ_CYCLES = 300

    def __init__(self, strict=True):
        self.strict = strict
        self.now = 0
        self.reset()
        self.ingress = "header"

    # reset and time

    def reset(self, cycles=0):
        self.now += cycles
        self.entries = [TrchEntry() for _ in range(32)]
        self.ttis = [None] * 32
        self.current = [None] * 4
        self.pending = [None] * 4
        self.frames = [[None] * 4 for _ in range(2)]
        self.last_build = [None] * 4
        self.build_done = [0] * 4
        self.build_free_at = self.now
        self.flags = 0
        self.ingress = "resync"
        self.packet = None
        self.since_send = 1 << 30

    def wait(self, cycles):
        self.now += cycles
        self.since_send += cycles

    def _timing(self, message):
        if self.strict:
            raise ScriptTimingError(message)

    def _require_builds_done(self, what):
        if self.now < self.build_free_at:
            self._timing("%s while a frame build may still run (%d cycles short)"
                         % (what, self.build_free_at - self.now))

    def set_flag(self, name):
        self.flags |= 1 << FLAG_BIT[name]

    def flag_names(self, value=None):
        value = self.flags if value is None else value
        return [name for bit, name in enumerate(FLAG_NAMES) if value >> bit & 1]

    # lanes

    def open_lane_count(self):
        return sum(1 for tti in self.ttis if tti is not None and tti.open)

    def idle(self):
        """IDLE and STOP: wait for every lane to write its last word."""
        for tti in self.ttis:
            if tti is not None and tti.open:
                self._timing("IDLE with TrCH %d still waiting for blocks" % tti.trch)
        for tti in self.ttis:
            if tti is not None and tti.state == "writing" and not tti.open:
                tti.state = "full"
                if tti.overflow:
                    self.set_flag("rm_overflow")
        self.now += self.TAP_READ_CYCLES
        self.since_send = 1 << 30

    def read_flags(self):
        """FLAGS: read STATUS bits 15:0, then clear every flag."""
        self._require_builds_done("FLAGS")
        if self.since_send < self.FLAG_SETTLE_CYCLES:
            self._timing("FLAGS too soon after the last ingress word")
        for tti in self.ttis:
            if tti is not None and tti.state == "writing" and not tti.open:
                self._timing("FLAGS while TrCH %d is still coding" % tti.trch)
        value = self.flags & FLAG_MASK
        self.flags = 0
        self.now += self.TAP_READ_CYCLES
        return value

    # ingress

    def send(self, word, last, idle_cycles=0):
        self.now += idle_cycles + 1
        self.since_send = 0
        self._require_builds_done("SEND")
        word &= 0xFFFFFFFF
        if self.ingress == "discard":
            if last:
                self.ingress = "header"
            return
        if self.ingress == "resync":
            if not self._valid_header(word):
                self.ingress = "header" if last else "discard"
                return
            self.ingress = "header"
        if self.ingress == "header":
            self._start_packet(word, last)
        else:
            self._payload(word, last)

    def _valid_header(self, word):
        return (word >> 28) == SYNC_CODE and parity32(word) == 1 and (word >> 26) & 3 != 3

    def _end(self, last):
        self.ingress = "header" if last else "discard"
        self.packet = None

    def _start_packet(self, word, last):
        if not self._valid_header(word):
            self.set_flag("hdr_error")
            self._end(last)
            return
        kind = (word >> 26) & 3
        if kind == TRCH_WRITE:
            self.packet = Packet(kind, 4, trch=(word >> 20) & 31)
        elif kind == CELL_WRITE:
            self.packet = Packet(kind, 2, cell=(word >> 20) & 3)
        else:
            trch = (word >> 20) & 31
            if (word >> 19) & 1:
                self.packet = Packet(kind, 10, trch=trch, first=True)
                self.packet.phase = "tti_header"
            else:
                tti = self.ttis[trch]
                if tti is None or not tti.open:
                    self.set_flag("tb_reject")
                    self._end(last)
                    return
                self.packet = Packet(kind, ceil_div(tti.size, 32), trch=trch, first=False, tti=tti)
                self.packet.phase = "block"
        if last:
            self._short_packet()
        else:
            self.ingress = "payload"

    def _short_packet(self):
        packet = self.packet
        self.set_flag("len_error")
        if packet.kind == TRANSPORT_BLOCK and packet.phase == "block":
            self._close(packet.tti)
        self.ingress = "header"
        self.packet = None

    def _payload(self, word, last):
        packet = self.packet
        packet.words.append(word)
        if len(packet.words) < packet.needed:
            if last:
                self._short_packet()
            return
        if packet.kind == TRCH_WRITE:
            if last:
                self._trch_write(packet)
            else:
                self.set_flag("len_error")
            self._end(last)
        elif packet.kind == CELL_WRITE:
            if last:
                self._cell_write(packet)
            else:
                self.set_flag("len_error")
            self._end(last)
        elif packet.phase == "tti_header":
            self._first_packet(packet, last)
        else:
            self._block_done(packet, last)

    def _first_packet(self, packet, last):
        words = packet.words
        cfn = words[0] & 0xFF
        count = (words[0] >> 8) & 0x3F
        size = (words[0] >> 14) & 0x1FFF
        puncture = (words[0] >> 27) & 1
        parameters = [tuple(words[1 + 3 * s + v] & 0x3FFFF for v in range(3)) for s in range(3)]
        trch = packet.trch
        entry = self.entries[trch]

        # refusals of the packet itself
        refused = not entry.enable or cfn % entry.frames != 0
        if count != 0 and (size == 0 or count * (size + entry.crc_length) > 32767):
            refused = True
        if refused:
            self.set_flag("tb_reject")
            self._end(last)
            return

        # an open TTI of the TrCH is closed first
        previous = self.ttis[trch]
        if previous is not None and previous.open:
            self._close(previous)
            self.set_flag("tti_closed")
            self.ttis[trch] = None

        # TTI window
        latest = self.last_build[entry.cell]
        distance = None if latest is None else (cfn - latest) % 256
        if distance is not None and (distance == 0 or distance >= 128):
            self.set_flag("tti_late")
            self._end(last)
            return
        if self.ttis[trch] is not None or (distance is not None and distance > 2 * entry.frames):
            self.set_flag("tti_early")
            self._end(last)
            return

        # lane
        if count > 0 and self.open_lane_count() >= LANES:
            self.set_flag("no_lane")
            self._end(last)
            return

        tti = Tti(trch, entry, cfn, count, size, puncture, parameters)
        self.ttis[trch] = tti
        if count == 0:
            if not last:
                self.set_flag("len_error")
                self._close(tti)
            self._end(last)
            return
        if last:
            self.set_flag("len_error")
            self._close(tti)
            self._end(last)
            return
        packet.phase = "block"
        packet.tti = tti
        packet.words = []
        packet.needed = ceil_div(size, 32)

    def _block_done(self, packet, last):
        tti = packet.tti
        bits = []
        for word in packet.words:
            bits += [(word >> (31 - j)) & 1 for j in range(32)]
        tti.blocks.append(bits[:tti.size])
        if len(tti.blocks) == tti.count:
            tti.open = False
            entry = tti.entry
            tti.bits, tti.overflow, tti.coded_bits = code_tti(
                tti.blocks, entry.coding, entry.crc_length, tti.puncture,
                tti.parameters, entry.allocation)
        if not last:
            self.set_flag("len_error")
            self._close(tti)
        self._end(last)

    def _close(self, tti):
        tti.state = "closed"
        tti.open = False
        tti.bits = None

    # configuration

    def _trch_write(self, packet):
        trch = packet.trch
        entry0 = packet.words[0] | packet.words[1] << 32
        entry1 = packet.words[2] | packet.words[3] << 32
        new = TrchEntry(entry0, entry1)
        old = self.entries[trch]
        tti = self.ttis[trch]
        if not new.enable:
            # drop the TTI; the TrCH leaves its cell's frames at the next build
            if tti is not None and old.enable:
                self._close(tti)
                self.ttis[trch] = None
            self.entries[trch] = new
            return
        reject = new.coding == 3 or new.crc > 4
        if new.allocation == 0 or new.allocation > 16384 or new.allocation % new.frames:
            reject = True
        if new.base + new.words > BUFFER_WORDS:
            reject = True
        region = (new.base, new.base + new.words)
        for other in range(32):
            if other == trch or not self.entries[other].enable:
                continue
            entry = self.entries[other]
            if entry.buffer == new.buffer and _overlap(region, (entry.base, entry.base + entry.words)):
                reject = True
            if entry.cell == new.cell and entry.order == new.order:
                reject = True
        if old.enable and tti is not None:
            reject = True
        if reject:
            self.set_flag("cfg_reject")
            return
        self.entries[trch] = new

    def _cell_write(self, packet):
        cell = packet.cell
        first, second = packet.words
        new = CellSet(first & 1, (first >> 1) & 0x7FFF, (first >> 16) & 0x1FF,
                      second & 0x3FF, (second >> 16) & 0xFF)
        if new.enable:
            reject = new.frame_bits % 15 != 0 or not 15 <= new.frame_bits <= 16380
            if new.base + new.words > BUFFER_WORDS:
                reject = True
            region = new.region()
            for other in range(4):
                if other == cell:
                    continue
                sets = [self.current[other], self.pending[other]]
                sets += [self.frames[b][other].shadow for b in range(2) if self.frames[b][other]]
                for other_set in sets:
                    if other_set is not None and _overlap(region, other_set.region()):
                        reject = True
            if reject:
                self.set_flag("cfg_reject")
                return
        self.pending[cell] = new

    # egress

    def request(self, cell, slot, cfn, expect_build_overrun=False):
        """REQ: return the expected response words as (data, tfci, error, first, last)."""
        frame = self.frames[cfn % 2][cell] if slot < FRAME_SLOTS else None
        if frame is not None and frame.cfn != cfn:
            frame = None
        if frame is not None and frame.ready_at > self.now:
            self._timing("REQ of cell %d frame %d before its build has finished" % (cell, cfn))
        if frame is None:
            self.set_flag("eg_unbuilt")
            response = [(0xFFFF0000, 0, 1, 1, 1)]
        else:
            response = self._slot_words(frame, slot)
        self._delay_builds(len(response))
        self.now += 8 + len(response)
        if slot == 0:
            self._start_build(cell, (cfn + 1) % 256, expect_build_overrun)
        return response

    def _delay_builds(self, cycles):
        # every egress word may cost a running build one cycle on a shared frame buffer
        for buffer in self.frames:
            for frame in buffer:
                if frame is not None and frame.ready_at > self.now:
                    frame.ready_at += cycles
        for cell in range(4):
            if self.build_done[cell] > self.now:
                self.build_done[cell] += cycles
        if self.build_free_at > self.now:
            self.build_free_at += cycles

    def _slot_words(self, frame, slot):
        frame_bits = frame.shadow.frame_bits
        per_slot = frame_bits // FRAME_SLOTS
        count = ceil_div(frame_bits, 240)
        codeword = tfci_codeword(frame.shadow.tfci)
        words = []
        for w in range(count):
            data = 0
            marks = 0
            for j in range(16):
                position = 16 * w + j
                if position < per_slot:
                    value = frame.bits[slot * per_slot + position]
                else:
                    value = DTX
                if value == DTX:
                    marks |= 1 << j
                elif value:
                    data |= 1 << j
            words.append((marks << 16 | data, codeword, 0, int(w == 0), int(w == count - 1)))
        return words

    # frame build

    def _cell_trchs(self, cell):
        members = []
        for trch in range(32):
            entry = self.entries[trch]
            if entry.enable and entry.cell == cell:
                members.append((entry.order, trch, entry, self.ttis[trch]))
        members.sort(key=lambda member: (member[0], member[1]))
        return members

    def _start_build(self, cell, cfn, expect_overrun):
        busy = self.now < self.build_done[cell]
        if busy != expect_overrun:
            if busy:
                self._timing("slot-0 REQ of cell %d while its previous build may run" % cell)
            else:
                self._timing("build_overrun expected for cell %d but the build has finished" % cell)
        if busy:
            self.set_flag("build_overrun")
            return
        if self.since_send < self.SETTLE_CYCLES:
            self._timing("slot-0 REQ of cell %d too soon after the last ingress word" % cell)

        # activation of the pending set
        pending = self.pending[cell]
        if pending is not None and (cfn - pending.activation) % 256 < 128:
            self.current[cell] = pending
            self.pending[cell] = None
        current = self.current[cell]
        if current is None or not current.enable:
            return

        self.last_build[cell] = cfn
        members = self._cell_trchs(cell)
        bits = []
        for _, trch, entry, tti in members:
            count = entry.allocation // entry.frames
            segment_bits = None
            if tti is not None:
                frame_index = (cfn - tti.cfn) % 256
                if frame_index < tti.frames:
                    if tti.state == "writing":
                        if not tti.open:
                            self._timing("build of cell %d frame %d while TrCH %d is still coding"
                                         % (cell, cfn, trch))
                        self._close(tti)
                        self.set_flag("tti_late")
                    if tti.state == "full":
                        segment_bits = first_interleave_frame(tti.bits, tti.frames, frame_index, count)
                    else:
                        segment_bits = [DTX] * count
                    if frame_index == tti.frames - 1:
                        self._free(trch)
                elif frame_index < 128:
                    if tti.open:
                        self._close(tti)
                    self._free(trch)
            if segment_bits is None:
                segment_bits = [DTX] * count
                self.set_flag("tti_missing")
            bits += segment_bits

        frame_bits = current.frame_bits
        if len(bits) > frame_bits:
            bits = bits[:frame_bits]
            self.set_flag("frame_overflow")
        else:
            bits += [DTX] * (frame_bits - len(bits))
        cost = frame_bits + self.BUILD_PER_TRCH * len(members) + self.BUILD_MARGIN
        start = max(self.now, self.build_free_at)
        self.build_free_at = start + cost
        self.build_done[cell] = self.build_free_at
        self.frames[cfn % 2][cell] = Frame(cfn, current, second_interleave(bits), self.build_free_at)

    def _free(self, trch):
        self.ttis[trch] = None
