"""Reference model of fec_rx: flit layout, syndromes, locators, patch, CRC verdict, SRAM images."""

import gf256
from crc_sets import (BEATS, BEAT_BYTES, SETS, SET_ROWS, CrcMachine,
                      beat_word, word_bytes)

LENGTHS = (86, 85, 85)
CHECK_BYTES = range(250, 256)
SYN_MACROS = 4
LANES_PER_MACRO = 4
SYN_WORDS = 64
CRC_ROWS = 256
CRC_SET_STRIDE = 128


# Flit layout

def codeword(i):
    return i % 3


def position(i):
    c = i % 3
    return LENGTHS[c] - 1 - (i - c) // 3


def byte_index(c, p):
    return 3 * (LENGTHS[c] - 1 - p) + c


# Formats

class Format:
    def __init__(self, name, ranges, crc_set):
        self.name = name
        self.ranges = tuple(tuple(r) for r in ranges)
        self.crc_set = crc_set
        for c, (lo, hi) in enumerate(self.ranges):
            if not (lo == 0 and 1 <= hi <= LENGTHS[c] - 1):
                raise ValueError("%s: codeword %d range %s must hold the check bytes" % (name, c, (lo, hi)))

    def covers_position(self, c, p):
        lo, hi = self.ranges[c]
        return lo <= p <= hi

    def covers(self, i):
        return self.covers_position(codeword(i), position(i))

    def register_words(self):
        (lo0, hi0), (lo1, hi1), (lo2, hi2) = self.ranges
        cw01 = lo0 | (hi0 << 8) | (lo1 << 16) | (hi1 << 24)
        cw2 = lo2 | (hi2 << 8) | (self.crc_set << 16)
        return cw01, cw2

    @classmethod
    def from_registers(cls, name, cw01, cw2):
        ranges = [(cw01 & 0x7F, (cw01 >> 8) & 0x7F),
                  ((cw01 >> 16) & 0x7F, (cw01 >> 24) & 0x7F),
                  (cw2 & 0x7F, (cw2 >> 8) & 0x7F)]
        return cls(name, ranges, (cw2 >> 16) & 1)


# Test configuration
FORMATS = [
    Format("F0", [(0, 85), (0, 84), (0, 84)], 0),
    Format("F1", [(0, 81), (0, 80), (0, 80)], 1),
    Format("F2", [(0, 85), (0, 84), (0, 84)], 1),
    Format("F3", [(0, 85), (0, 60), (0, 84)], 0),
]


# Encoder

def encode(flit, format):
    """Fill the six check bytes so that every codeword has S0 = S1 = 0 over its covered bytes."""
    flit = bytearray(flit)
    for c in range(3):
        d0 = 0
        d1 = 0
        for p in range(2, LENGTHS[c]):
            if format.covers_position(c, p):
                r = flit[byte_index(c, p)]
                d0 ^= r
                d1 ^= gf256.mul(r, gf256.power(p))
        r1 = gf256.div(d0 ^ d1, 1 ^ gf256.ALPHA)
        flit[byte_index(c, 1)] = r1
        flit[byte_index(c, 0)] = d0 ^ r1
    return flit


def make_valid(flit, format, crc_sets=SETS):
    """CRC field first, over the CRC run, then the check bytes over the covered bytes including the CRC field."""
    crc_set = crc_sets[format.crc_set]
    # A run that reached into bytes 250 to 255 would change once the check bytes
    # are written, so no such set can give valid flits with this order.
    if any(crc_set.covered(i) for i in CHECK_BYTES):
        raise ValueError("%s covers FEC check bytes" % crc_set.name)
    flit = crc_set.insert(bytearray(flit))
    return encode(flit, format)


# Decoder

def syndromes(flit, format):
    result = []
    for c in range(3):
        s0 = 0
        s1 = 0
        for p in range(LENGTHS[c]):
            if format.covers_position(c, p):
                r = flit[byte_index(c, p)]
                s0 ^= r
                s1 ^= gf256.mul(r, gf256.power(p))
        result.append((s0, s1))
    return result


CLEAN = "clean"
PATCH = "patch"
UNCORRECTABLE = "uncorrectable"


def locate(c, s0, s1, ranges):
    """Outcome of one codeword: (CLEAN, None, 0), (PATCH, byte, value) or (UNCORRECTABLE, None, 0)."""
    if s0 == 0 and s1 == 0:
        return CLEAN, None, 0
    if s0 != 0 and s1 != 0:
        p = gf256.log(gf256.div(s1, s0))
        lo, hi = ranges[c]
        if lo <= p <= hi and p <= LENGTHS[c] - 1:
            return PATCH, 3 * (LENGTHS[c] - 1 - p) + c, s0
    return UNCORRECTABLE, None, 0


class Result:
    def __init__(self, flit, outcomes, crc_state, crc_residue):
        self.flit = flit
        self.outcomes = outcomes
        self.corrected = any(o[0] == PATCH for o in outcomes)
        self.uncorrectable = any(o[0] == UNCORRECTABLE for o in outcomes)
        self.crc_state = crc_state
        self.crc_error = crc_state != crc_residue

    def flags(self):
        return int(self.corrected), int(self.uncorrectable), int(self.crc_error)


def patch(flit, outcomes):
    flit = bytearray(flit)
    for kind, i, value in outcomes:
        if kind == PATCH:
            flit[i] ^= value
    return flit


def decode(flit, format, crc_sets=SETS):
    outcomes = [locate(c, s0, s1, format.ranges) for c, (s0, s1) in enumerate(syndromes(flit, format))]
    out = patch(flit, outcomes)
    crc_set = crc_sets[format.crc_set]
    return Result(out, outcomes, crc_set.run_reference(out), crc_set.residue)


# Counters and the first-error log

STATUS = 0x0100
ERROR_FLIT = 0x0124
COUNTER_OFFSETS = {0x0110: "FLITS", 0x0114: "CORRECTED", 0x0118: "UNCORRECTABLE", 0x011C: "CRC_ERRORS",
                   0x0120: "UNCHECKED"}


class Counters:
    NAMES = ("FLITS", "CORRECTED", "UNCORRECTABLE", "CRC_ERRORS", "UNCHECKED")

    def __init__(self):
        self.clear()

    def clear(self):
        """COUNTER_CLEAR or a flit reset: the counters and the log."""
        self.values = dict.fromkeys(self.NAMES, 0)
        self.logged = False
        self.logged_uncorrectable = False
        self.logged_crc_error = False
        self.error_flit = 0

    def count(self, result, checked=True):
        """Count one flit at its last beat out; returns its flit_out_crc_error."""
        increments = {
            "FLITS": True,
            "CORRECTED": result.corrected,
            "UNCORRECTABLE": result.uncorrectable,
            "CRC_ERRORS": checked and result.crc_error,
            "UNCHECKED": not checked,
        }
        # The log takes FLITS before this flit's own count
        if not self.logged and (increments["UNCORRECTABLE"] or increments["CRC_ERRORS"]):
            self.logged = True
            self.logged_uncorrectable = bool(increments["UNCORRECTABLE"])
            self.logged_crc_error = bool(increments["CRC_ERRORS"])
            self.error_flit = self.values["FLITS"]
        for name, step in increments.items():
            if step:
                self.values[name] = (self.values[name] + 1) & 0xFFFFFFFF
        return result.crc_error or not checked

    def status_log(self, stepping_d):
        """STATUS[9:7]; the released revisions read 0 there."""
        if not stepping_d:
            return 0
        return (self.logged << 7) | (self.logged_uncorrectable << 8) | (self.logged_crc_error << 9)

    def read(self, offset, stepping_d=False):
        """A counter, ERROR_FLIT, or the log bits of STATUS; 0x0124 is unmapped and reads 0 before stepping D."""
        if offset in COUNTER_OFFSETS:
            return self.values[COUNTER_OFFSETS[offset]]
        if offset == STATUS:
            return self.status_log(stepping_d)
        if offset == ERROR_FLIT and stepping_d:
            return self.error_flit
        return 0


# SRAM images

def syndrome_images(formats=FORMATS):
    """Four macros of 64 words x 256 bits, word {format, beat}; lane 4m+q in bits 64q+63:64q."""
    images = [[0] * SYN_WORDS for _ in range(SYN_MACROS)]
    for f, format in enumerate(formats):
        for b in range(BEATS):
            for j in range(BEAT_BYTES):
                i = BEAT_BYTES * b + j
                field = 0
                if format.covers(i):
                    field = gf256.matrix_field(gf256.mul_matrix(gf256.power(position(i))))
                m, q = divmod(j, LANES_PER_MACRO)
                images[m][16 * f + b] |= field << (64 * q)
    return images


def crc_image(crc_sets=SETS):
    """256 rows x 128 bits, row {set, row}; rows 99 to 127 of each set are zero."""
    rows = [0] * CRC_ROWS
    for s, crc_set in enumerate(crc_sets):
        rows[CRC_SET_STRIDE * s:CRC_SET_STRIDE * s + SET_ROWS] = crc_set.sram_rows()
    return rows


def format_words(formats=FORMATS):
    words = []
    for format in formats:
        words.extend(format.register_words())
    return words


# Decoder that works from the SRAM and register images only, as the block does

class ImageDecoder:
    def __init__(self, syn_images, crc_rows, register_words):
        self.syn_images = syn_images
        self.formats = [Format.from_registers("F%d" % f, register_words[2 * f], register_words[2 * f + 1])
                        for f in range(len(register_words) // 2)]
        self.machines = [CrcMachine(crc_rows[CRC_SET_STRIDE * s:CRC_SET_STRIDE * s + SET_ROWS])
                         for s in range(CRC_ROWS // CRC_SET_STRIDE)]

    def lane_field(self, f, b, j):
        m, q = divmod(j, LANES_PER_MACRO)
        return (self.syn_images[m][16 * f + b] >> (64 * q)) & ((1 << 64) - 1)

    def syndromes(self, flit, f):
        s0 = [0, 0, 0]
        s1 = [0, 0, 0]
        for b in range(BEATS):
            for j in range(BEAT_BYTES):
                field = self.lane_field(f, b, j)
                if field == 0:
                    continue
                c = (b + j) % 3
                d = flit[BEAT_BYTES * b + j]
                s1[c] ^= gf256.field_apply(field, d)
                s0[c] ^= d
        return list(zip(s0, s1))

    def decode(self, flit, f):
        format = self.formats[f]
        outcomes = [locate(c, s0, s1, format.ranges) for c, (s0, s1) in enumerate(self.syndromes(flit, f))]
        out = patch(flit, outcomes)
        machine = self.machines[format.crc_set]
        return Result(out, outcomes, machine.run(out), machine.residue)


# Hex files

def write_hex(path, words, digits, title):
    with open(path, "w") as stream:
        stream.write("// %s\n" % title)
        for word in words:
            stream.write("%0*x\n" % (digits, word))


def read_hex(path, digits):
    words = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if len(line) != digits:
                raise ValueError("%s:%d: expected %d hex digits" % (path, number, digits))
            words.append(int(line, 16))
    return words


def flit_beats(flit):
    return [beat_word(flit[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]) for b in range(BEATS)]


def beats_flit(beats):
    flit = bytearray()
    for word in beats:
        flit.extend(word_bytes(word))
    return flit
