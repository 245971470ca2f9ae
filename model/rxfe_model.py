"""Bit-accurate sequence model of the RXFE datapath, beats and register reads."""

import numpy as np

from coefficients import HB1, HBN, chsel_default

# CONSTANTS
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
HISTORY_WORDS = 256
WORD_SAMPLES = 8
THRESHOLD_DEFAULT = 0x0004_0000
WINDOW = 64

STREAM_FULL = 0
STREAM_PRIMARY = 1
STREAM_REPLAY = 2
STREAM_READ = 3

ADDR_BANDWIDTH = 0x0000
ADDR_PRIMARY_FREQ = 0x0001
ADDR_DROPPED = 0x0002
ADDR_THRESHOLD = 0x0010
ADDR_CHSEL_TAP = 0x0100

OP_WRITE = 1
OP_REPLAY = 2
OP_READ = 3

COS = [int(round(2047 * np.cos(2 * np.pi * i / 256))) for i in range(256)]
SIN = [COS[(i - 64) % 256] for i in range(256)]


def active_subchannels(code):
    return 1 << code


def full_band_stage(code):
    return 5 - code


# ARITHMETIC
def rnd(value, shift):
    """Add one half and shift right arithmetically (works on ints and int64 arrays)."""
    return (value + (1 << (shift - 1))) >> shift


def sat12(value):
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)


def halfband(x, coeffs):
    """One decimating halfband stage on a complex int64 pair (i, q), from a restart."""
    c = np.array(coeffs, dtype=np.int64)
    out = []
    for part in x:
        full = np.convolve(part.astype(np.int64), c)
        # output m is produced when input 2m + 1 arrives
        count = len(part) // 2
        out.append(sat12(rnd(full[1:2 * count:2], 15)))
    return out[0], out[1]


def rotate(x, index):
    """Multiply by exp(-j theta) with table index per sample."""
    i, q = x
    cos = np.array(COS, dtype=np.int64)[index]
    sin = np.array(SIN, dtype=np.int64)[index]
    i_out = sat12(rnd(i * cos + q * sin, 11))
    q_out = sat12(rnd(q * cos - i * sin, 11))
    return i_out, q_out


def nco_index(count, freq):
    n = np.arange(count, dtype=np.int64)
    phase = (n * (freq & 0xFFFF)) & 0xFFFF
    return phase >> 8


def cascade(x, code, freq):
    """Full-band and primary streams for input samples x taken from a restart."""
    stage_out = [x]
    tap = full_band_stage(code)
    for stage in range(1, tap + 1):
        coeffs = HB1 if stage == 1 else HBN
        stage_out.append(halfband(stage_out[-1], coeffs))
    full = stage_out[tap]
    primary = rotate(full, nco_index(len(full[0]), freq))
    for stage in range(tap + 1, 6):
        primary = halfband(primary, HBN)
    return full, primary, stage_out[2]


def channel_filters(h2, code, taps=None):
    """Decimated outputs of every active channel filter, from a restart."""
    taps = np.array(chsel_default() if taps is None else taps, dtype=np.int64)
    count = active_subchannels(code)
    n = np.arange(len(h2[0]), dtype=np.int64)
    outputs = []
    for j in range(count):
        offset = 2 * j - count + 1
        rotated = rotate(h2, (16 * offset * n) % 256)
        parts = []
        for part in rotated:
            full = np.convolve(part, taps)
            # output m is produced when input 8m + 7 arrives
            total = len(part) // 8
            parts.append(sat12(rnd(full[7:8 * total:8], 15)))
        outputs.append((parts[0], parts[1]))
    return outputs


def window_sums(filtered):
    """Moving sum of I^2 + Q^2 over the last 64 outputs of one subchannel."""
    i, q = filtered
    power = i * i + q * q
    cumulative = np.concatenate(([0], np.cumsum(power)))
    m = np.arange(len(power))
    start = np.maximum(0, m - (WINDOW - 1))
    return cumulative[m + 1] - cumulative[start]


def flags(filtered_all, thresholds, after_bandwidth_change):
    """Flag of each subchannel after each of its outputs (1 while refilling after a change)."""
    result = []
    for j, filtered in enumerate(filtered_all):
        busy = window_sums(filtered) > thresholds[j]
        if after_bandwidth_change:
            busy[:WINDOW - 1] = True
        result.append(busy)
    return result


# PACKING
def pack_sample(i, q):
    return ((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF)


def unpack_sample(word):
    i = word & 0xFFF
    q = (word >> 12) & 0xFFF
    return (i - 4096 if i & 0x800 else i), (q - 4096 if q & 0x800 else q)


def beat(stream, samples=(0, 0), disc=0, end=0, code=0, empty=0, cca=0):
    return ((stream << 62) | (disc << 61) | (end << 60) | (code << 58) | (empty << 57)
            | (cca << 48) | (samples[1] << 24) | samples[0])


def live_beats(x, stream, code, cca=0):
    """Beats of one live stream from a break: pairs of consecutive samples, disc on the first."""
    words = [pack_sample(i, q) for i, q in zip(*x)]
    beats = []
    for k in range(len(words) // 2):
        beats.append(beat(stream, (words[2 * k], words[2 * k + 1]), disc=int(k == 0), code=code, cca=cca))
    return beats


def replay_beats(record, code):
    """Replay of a record of full-band samples: the last 256 complete words, four beats a word."""
    words = [pack_sample(i, q) for i, q in zip(*record)]
    complete = len(words) // WORD_SAMPLES
    kept = min(complete, HISTORY_WORDS)
    first = (complete - kept) * WORD_SAMPLES
    samples = words[first:complete * WORD_SAMPLES]
    if not samples:
        return [beat(STREAM_REPLAY, disc=1, end=1, code=code, empty=1)]
    beats = []
    pairs = len(samples) // 2
    for k in range(pairs):
        beats.append(beat(STREAM_REPLAY, (samples[2 * k], samples[2 * k + 1]),
                          disc=int(k == 0), end=int(k == pairs - 1), code=code))
    return beats


# REGISTERS
PACKET_IDLE = 0
PACKET_WRITE = 1
PACKET_SKIP = 2


class Registers:
    """Active registers, packet decode with its shadow commit, and the DROPPED counter."""

    def __init__(self, taps=None):
        self.default_taps = list(chsel_default() if taps is None else taps)
        self.reset()

    def reset(self):
        """Core reset: every register to its reset value, and any packet ended without a count."""
        self.bandwidth = 3
        self.primary_freq = 0
        self.dropped = 0
        self.thresholds = [THRESHOLD_DEFAULT] * 8
        self.taps = list(self.default_taps)
        self.state = PACKET_IDLE
        self.words_left = 0
        self.address = 0
        self.shadow_writes = []

    def read(self, address):
        if address == ADDR_BANDWIDTH:
            return self.bandwidth
        if address == ADDR_PRIMARY_FREQ:
            return self.primary_freq
        if address == ADDR_DROPPED:
            return self.dropped
        if ADDR_THRESHOLD <= address < ADDR_THRESHOLD + 8:
            return self.thresholds[address - ADDR_THRESHOLD]
        if ADDR_CHSEL_TAP <= address < ADDR_CHSEL_TAP + len(self.taps):
            return self.taps[address - ADDR_CHSEL_TAP] & 0xFFFF
        return 0

    def write(self, address, value):
        if address == ADDR_BANDWIDTH:
            self.bandwidth = value & 0x3
        elif address == ADDR_PRIMARY_FREQ:
            self.primary_freq = value & 0xFFFF
        elif ADDR_THRESHOLD <= address < ADDR_THRESHOLD + 8:
            self.thresholds[address - ADDR_THRESHOLD] = value & 0xFFFF_FFFF
        elif ADDR_CHSEL_TAP <= address < ADDR_CHSEL_TAP + len(self.taps):
            tap = value & 0xFFFF
            self.taps[address - ADDR_CHSEL_TAP] = tap - 0x10000 if tap & 0x8000 else tap

    def count_drop(self):
        self.dropped = min(self.dropped + 1, 0xFFFF)

    def take(self, word, header):
        """Take one word as the core does, header or payload; return the beats it produces."""
        if not header:
            return self.take_payload(word)

        opcode = word >> 28
        count = (word >> 16) & 0xFFF
        address = word & 0xFFFF
        unknown = opcode not in (OP_WRITE, OP_REPLAY, OP_READ)

        # A header that finds a write packet still waiting for payload cuts it (release 1.2.1).
        # Its writes are lost with the shadow, and the header counts once, whatever its own opcode.
        if unknown or self.state == PACKET_WRITE:
            self.count_drop()
        self.shadow_writes = []
        self.state = PACKET_IDLE
        self.words_left = count
        self.address = address

        if opcode == OP_READ:
            return [read_beat(address + k, self.read((address + k) & 0xFFFF)) for k in range(count)]
        if opcode == OP_WRITE and count > 0:
            self.state = PACKET_WRITE
        elif unknown and count > 0:
            self.state = PACKET_SKIP
        return []

    def take_payload(self, word):
        # payload without a header, the rest of a packet ended by a core reset
        if self.state == PACKET_IDLE:
            return []

        if self.state == PACKET_WRITE:
            self.shadow_writes.append((self.address, word))
            self.address = (self.address + 1) & 0xFFFF
        self.words_left -= 1
        if self.words_left == 0:
            if self.state == PACKET_WRITE:
                for address, value in self.shadow_writes:
                    self.write(address, value)
            self.shadow_writes = []
            self.state = PACKET_IDLE
        return []

    def packet(self, words):
        """Apply one complete packet; return the beats it produces (register reads only)."""
        beats = []
        for k, word in enumerate(words):
            beats += self.take(word, k == 0)
        return beats


class ConfigPath:
    """Configuration receiver and core registers, with the resets that can cut a packet.

    A word sent before a reset is taken to have reached the core, so a baseband reset cuts a packet
    only after its header has arrived.
    """

    def __init__(self, taps=None):
        self.registers = Registers(taps)
        self.words_left = 0
        self.discard = False

    def send(self, word):
        """One word from the baseband; return the beats it produces."""
        if self.words_left == 0:
            self.words_left = packet_length(word) - 1
            return self.registers.take(word, True)

        self.words_left -= 1
        if self.discard:
            self.discard = self.words_left != 0
            return []
        return self.registers.take(word, False)

    def send_packet(self, words):
        beats = []
        for word in words:
            beats += self.send(word)
        return beats

    def reset_baseband(self):
        """The receiver starts over, so the next word is a header, and the core keeps its packet."""
        self.words_left = 0
        self.discard = False

    def reset_core(self):
        """The core ends its packet, and the receiver drops the rest of any packet it had started."""
        self.registers.reset()
        self.discard = self.words_left != 0


def read_beat(address, value):
    return (STREAM_READ << 62) | ((address & 0xFFFF) << 32) | (value & 0xFFFF_FFFF)


def packet_length(header):
    opcode = header >> 28
    count = (header >> 16) & 0xFFF
    return 1 if opcode in (OP_REPLAY, OP_READ) else 1 + count
