"""Flit CRC: bitwise reference, the per-beat linear machine and the CRC sets of the test configuration."""

FLIT_BYTES = 256
BEAT_BYTES = 16
BEATS = 16
STATE_BITS = 64
SET_ROWS = 99


class CrcAlgorithm:
    """A CRC of width bits, not reflected, fed most significant bit first."""

    def __init__(self, name, width, poly, init, xorout):
        self.name = name
        self.width = width
        self.poly = poly
        self.init = init
        self.xorout = xorout
        self.mask = (1 << width) - 1
        if not poly & 1:
            raise ValueError("polynomial without x^0 term: the zero-input step cannot be inverted")

    def update(self, register, data):
        top = self.width - 1
        for byte in data:
            for k in range(7, -1, -1):
                feedback = ((register >> top) ^ (byte >> k)) & 1
                register = (register << 1) & self.mask
                if feedback:
                    register ^= self.poly
        return register

    def compute(self, data):
        return self.update(self.init, data) ^ self.xorout

    def unstep_zero_bit(self, register):
        # The poly has its x^0 term set and a shifted register has bit 0 clear,
        # so bit 0 of the result tells whether the feedback fired.
        if register & 1:
            return ((register ^ self.poly) >> 1) | (1 << (self.width - 1))
        return register >> 1

    def unstep_zero_bytes(self, register, count):
        for _ in range(8 * count):
            register = self.unstep_zero_bit(register)
        return register


CRC64_ECMA = CrcAlgorithm("CRC-64 0x42F0E1EBA9EA3693", 64, 0x42F0E1EBA9EA3693, 0, 0)
CRC32 = CrcAlgorithm("CRC-32 0x04C11DB7", 32, 0x04C11DB7, 0xFFFFFFFF, 0xFFFFFFFF)


def parity(value):
    return bin(value).count("1") & 1


def mat_vec(rows, vector):
    result = 0
    for r, row in enumerate(rows):
        if row and parity(row & vector):
            result |= 1 << r
    return result


def rows_from_columns(columns, width=STATE_BITS):
    rows = [0] * width
    for n, column in enumerate(columns):
        for r in range(width):
            if (column >> r) & 1:
                rows[r] |= 1 << n
    return rows


def beat_word(data):
    """128-bit beat from 16 bytes: lane j in bits 8j+7:8j."""
    word = 0
    for j, byte in enumerate(data):
        word |= byte << (8 * j)
    return word


def word_bytes(word, count=BEAT_BYTES):
    return [(word >> (8 * j)) & 0xFF for j in range(count)]


class CrcSet:
    """One CRC set: the algorithm, its covered run of bytes and where the CRC value sits."""

    def __init__(self, name, algorithm, first, last, field_first):
        self.name = name
        self.algorithm = algorithm
        self.first = first
        self.last = last
        self.field_first = field_first
        self.field_last = field_first + algorithm.width // 8 - 1
        if not (0 <= first <= field_first and self.field_last == last <= FLIT_BYTES - 1):
            raise ValueError("%s: the CRC value must close the covered run" % name)
        self.mask = sum(1 << i for i in range(first, last + 1))
        self.build_matrices()
        self.start = algorithm.unstep_zero_bytes(algorithm.init, first)
        self.residue = self.run_reference(self.insert(bytearray(FLIT_BYTES)))

    # Column n of A is the register reached from e_n after one beat of zeros,
    # and column n of B is the register reached from zero with only data bit n set.
    def build_matrices(self):
        width = self.algorithm.width
        zero_beat = bytes(BEAT_BYTES)
        a_columns = [self.algorithm.update(1 << n, zero_beat) if n < width else 0
                     for n in range(STATE_BITS)]
        b_columns = []
        for n in range(2 * STATE_BITS):
            beat = bytearray(BEAT_BYTES)
            beat[n // 8] = 1 << (n % 8)
            b_columns.append(self.algorithm.update(0, beat))
        self.a_rows = rows_from_columns(a_columns)
        self.b_lo_rows = rows_from_columns(b_columns[:STATE_BITS])
        self.b_hi_rows = rows_from_columns(b_columns[STATE_BITS:])

    def covered(self, i):
        return (self.mask >> i) & 1 == 1

    def crc_value(self, flit):
        return self.algorithm.compute(bytes(flit[self.first:self.field_first]))

    def insert(self, flit):
        """Write the CRC value of the message bytes into the field, most significant byte first."""
        value = self.crc_value(flit)
        count = self.field_last - self.field_first + 1
        for n in range(count):
            flit[self.field_first + n] = (value >> (8 * (count - 1 - n))) & 0xFF
        return flit

    def masked(self, flit):
        return bytes(byte if self.covered(i) else 0 for i, byte in enumerate(flit))

    def run_reference(self, flit, start=None):
        register = self.start if start is None else start
        return self.algorithm.update(register, self.masked(flit))

    def reference_trace(self, flit):
        """Bitwise register at every beat boundary, for comparison with the machine."""
        data = self.masked(flit)
        register = self.start
        trace = []
        for b in range(BEATS):
            register = self.algorithm.update(register, data[BEAT_BYTES * b:BEAT_BYTES * (b + 1)])
            trace.append(register)
        return trace

    def sram_rows(self):
        return build_sram_rows(self.a_rows, self.b_lo_rows, self.b_hi_rows,
                               self.mask, self.start, self.residue)


def build_sram_rows(a_rows, b_lo_rows, b_hi_rows, mask, start, residue):
    """The 99 rows of one set, 128 bits each: matrix row 2t in bits 63:0, row 2t+1 in bits 127:64."""
    rows = []
    for matrix in (a_rows, b_lo_rows, b_hi_rows):
        for t in range(STATE_BITS // 2):
            rows.append(matrix[2 * t] | (matrix[2 * t + 1] << 64))
    rows.append(mask & ((1 << 128) - 1))
    rows.append(mask >> 128)
    rows.append(start | (residue << 64))
    return rows


class CrcMachine:
    """The per-beat linear machine, loaded from the 99 SRAM rows of one set."""

    def __init__(self, rows):
        if len(rows) < SET_ROWS:
            raise ValueError("a CRC set has 99 rows")
        low = (1 << 64) - 1

        def unpack(base):
            matrix = []
            for t in range(STATE_BITS // 2):
                matrix.append(rows[base + t] & low)
                matrix.append(rows[base + t] >> 64)
            return matrix

        self.a_rows = unpack(0)
        self.b_lo_rows = unpack(32)
        self.b_hi_rows = unpack(64)
        self.mask = rows[96] | (rows[97] << 128)
        self.start = rows[98] & low
        self.residue = rows[98] >> 64

    def masked_beat(self, flit, b):
        word = 0
        for j in range(BEAT_BYTES):
            i = BEAT_BYTES * b + j
            if (self.mask >> i) & 1:
                word |= flit[i] << (8 * j)
        return word

    def step(self, state, word):
        low = (1 << 64) - 1
        return (mat_vec(self.a_rows, state)
                ^ mat_vec(self.b_lo_rows, word & low)
                ^ mat_vec(self.b_hi_rows, word >> 64))

    def trace(self, flit):
        state = self.start
        states = []
        for b in range(BEATS):
            state = self.step(state, self.masked_beat(flit, b))
            states.append(state)
        return states

    def run(self, flit):
        return self.trace(flit)[-1]

    def passes(self, flit):
        return self.run(flit) == self.residue


# Test configuration
SETS = [
    CrcSet("set 0", CRC64_ECMA, first=0, last=249, field_first=242),
    CrcSet("set 1", CRC32, first=8, last=245, field_first=242),
]
