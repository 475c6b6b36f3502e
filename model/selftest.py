#!/usr/bin/env python3
"""Self-tests of the reference model against the SRAM images and vectors in a cases folder."""

import argparse
import os
import sys

import gf256
from build_cases import ROOT, Source
from crc_sets import (CRC32, CRC64_ECMA, FLIT_BYTES, SETS, CrcMachine, CrcSet, build_sram_rows)
from fec_model import (CHECK_BYTES, CLEAN, CRC_SET_STRIDE, ERROR_FLIT, FORMATS, LENGTHS, PATCH, STATUS,
                       UNCORRECTABLE, Counters, ImageDecoder, beats_flit, byte_index, codeword, decode, encode,
                       locate, make_valid, position, read_hex)

SEED = 11
RECORD_LINES = 33
BREAKS = ("r12", "r11", "hole", "r1", "crc", "vectors", "coverage")


class Test:
    def __init__(self, name):
        self.name = name
        self.count = 0
        self.failures = []
        self.notes = []

    def check(self, condition, text):
        self.count += 1
        if not condition:
            self.failures.append(text)
        return condition


def load(cases, broken):
    syn = [read_hex(os.path.join(cases, "syn_sram_%d.hex" % m), 64) for m in range(4)]
    crc = read_hex(os.path.join(cases, "crc_sram.hex"), 32)
    registers = read_hex(os.path.join(cases, "format_regs.hex"), 8)
    vectors = read_hex(os.path.join(cases, "vectors.hex"), 32)
    if [len(words) for words in syn] != [64] * 4 or len(crc) != 256 or len(registers) != 8:
        raise ValueError("%s: image files have the wrong length" % cases)

    # Bad inputs, one per check, to see each check fail
    if broken == "r12":
        mask = (1 << 64) - 1
        byte0 = syn[0][0] & mask
        byte255 = syn[3][15] >> 192
        syn[0][0] = (syn[0][0] & ~mask) | byte255
        syn[3][15] = (syn[3][15] & ((1 << 192) - 1)) | (byte0 << 192)
    if broken == "r1":
        field = gf256.matrix_field(gf256.mul_matrix(gf256.power(85)))
        syn[0][16] |= field
    if broken == "r11":
        row = CRC_SET_STRIDE + 98
        crc[row] = (crc[row] & ~((1 << 64) - 1)) | CRC32.init
    if broken == "crc":
        crc[5] ^= 1 << 70
    if broken == "coverage":
        registers[6] = (registers[6] & ~(0x7F << 24)) | (61 << 24)
    if broken == "vectors":
        vectors[RECORD_LINES * 3 + 17 + 4] ^= 1 << 77
    return syn, crc, registers, vectors


def test_field():
    test = Test("field GF(2^8) 0x11D")
    for a in range(1, 256):
        test.check(gf256.mul(a, gf256.inv(a)) == 1, "inverse of 0x%02x" % a)
        test.check(gf256.power(gf256.log(a)) == a, "log of 0x%02x" % a)
    for w in range(256):
        field = gf256.matrix_field(gf256.mul_matrix(w))
        for d in range(256):
            product = gf256.mul_slow(w, d)
            test.check(gf256.mul(w, d) == product, "table product 0x%02x 0x%02x" % (w, d))
            test.check(gf256.field_apply(field, d) == product, "matrix product 0x%02x 0x%02x" % (w, d))
    return test


def test_layout():
    test = Test("byte map")
    for i in range(FLIT_BYTES):
        c = codeword(i)
        p = position(i)
        test.check(byte_index(c, p) == i and 0 <= p < LENGTHS[c], "byte %d" % i)
        test.check(c == (i // 16 + i % 16) % 3, "lane codeword of byte %d" % i)
    ends = [(0, 0, 85), (252, 0, 1), (255, 0, 0), (250, 1, 1), (253, 1, 0), (251, 2, 1), (254, 2, 0)]
    for i, c, p in ends:
        test.check(codeword(i) == c and position(i) == p, "byte %d at codeword %d position %d" % (i, c, p))
    return test


def test_coverage(decoder, registers):
    test = Test("matrices agree with the ranges")
    for f, format in enumerate(FORMATS):
        test.check(tuple(registers[2 * f:2 * f + 2]) == format.register_words(), "%s register words" % format.name)
    for f, format in enumerate(decoder.formats):
        reference = FORMATS[f]
        test.check(format.ranges == reference.ranges and format.crc_set == reference.crc_set,
                   "%s registers" % reference.name)
        for i in range(FLIT_BYTES):
            field = decoder.lane_field(f, i // 16, i % 16)
            test.check((field != 0) == format.covers(i), "%s byte %d" % (reference.name, i))
    return test


def test_r12(decoder, source):
    test = Test("R12 single error at every covered byte")
    for f, format in enumerate(FORMATS):
        for i in range(FLIT_BYTES):
            if not format.covers(i):
                continue
            good = make_valid(source.flit(), format)
            bad = bytearray(good)
            value = source.nonzero()
            bad[i] ^= value
            result = decoder.decode(bad, f)
            patched = [(o[1], o[2]) for o in result.outcomes if o[0] == PATCH]
            test.check(patched == [(i, value)], "%s byte %d ^ 0x%02x patched %s" % (format.name, i, value, patched))
            test.check(result.flit == good and result.flags() == (1, 0, 0),
                       "%s byte %d: flit or flags %s" % (format.name, i, result.flags()))
            formula = decode(bad, format)
            test.check(formula.flit == result.flit and formula.outcomes == result.outcomes
                       and formula.crc_state == result.crc_state,
                       "%s byte %d: formula and images differ" % (format.name, i))
    return test


def test_r11(decoder, source):
    test = Test("R11 start value and residue")
    for s, crc_set in enumerate(SETS):
        machine = decoder.machines[s]
        algorithm = crc_set.algorithm
        width_bytes = algorithm.width // 8

        # Derivation by the bitwise reference
        test.check(algorithm.update(machine.start, bytes(crc_set.first)) == algorithm.init,
                   "%s: start value does not reach the initial value at byte %d" % (crc_set.name, crc_set.first))
        after_field = algorithm.update(0, algorithm.xorout.to_bytes(width_bytes, "big"))
        trailing = FLIT_BYTES - 1 - crc_set.last
        test.check(algorithm.update(after_field, bytes(trailing)) == machine.residue,
                   "%s: residue 0x%x" % (crc_set.name, machine.residue))
        test.check(machine.mask == crc_set.mask, "%s: mask rows" % crc_set.name)

        formats = [f for f, format in enumerate(FORMATS) if format.crc_set == s]
        for n in range(200):
            format = FORMATS[formats[n % len(formats)]]
            good = make_valid(source.flit(), format)
            test.check(crc_set.crc_value(good) ^ algorithm.xorout == algorithm.update(
                algorithm.init, bytes(good[crc_set.first:crc_set.field_first])), "%s: CRC value" % crc_set.name)
            test.check(machine.passes(good), "%s: valid flit %d misses the residue" % (crc_set.name, n))
            bad = bytearray(good)
            i = crc_set.first + source.below(crc_set.last - crc_set.first + 1)
            bad[i] ^= 1 << source.below(8)
            test.check(not machine.passes(bad), "%s: flipped bit in byte %d passes" % (crc_set.name, i))
            for flit in (good, bad):
                test.check(machine.run(flit) == crc_set.run_reference(flit),
                           "%s: machine and bitwise CRC differ on flit %d" % (crc_set.name, n))
    return test


def test_machine(decoder, source):
    test = Test("matrix machine equals the bitwise CRC")
    for s, crc_set in enumerate(SETS):
        machine = decoder.machines[s]
        reference = CrcSet(crc_set.name, crc_set.algorithm, crc_set.first, crc_set.last, crc_set.field_first)
        reference.start = machine.start
        formats = [format for format in FORMATS if format.crc_set == s]
        for n in range(400):
            flit = source.flit()
            if n % 2:
                flit = make_valid(flit, formats[n % len(formats)])
            test.check(machine.trace(flit) == reference.reference_trace(flit),
                       "%s: flit %d differs at a beat boundary" % (crc_set.name, n))
    return test


def test_hole(decoder, source, broken):
    test = Test("R11 a mask hole makes the final state data-dependent")
    for s, crc_set in enumerate(SETS):
        hole = (crc_set.first + crc_set.last) // 2
        mask = crc_set.mask if broken == "hole" else crc_set.mask & ~(1 << hole)
        rows = build_sram_rows(crc_set.a_rows, crc_set.b_lo_rows, crc_set.b_hi_rows,
                               mask, crc_set.start, crc_set.residue)
        holed = CrcMachine(rows)
        format = next(format for format in FORMATS if format.crc_set == s)
        states = set()
        for n in range(8):
            flit = source.flit()
            flit[hole] = n
            states.add(holed.run(make_valid(flit, format)))
        test.check(len(states) == 8, "%s: hole at byte %d gives %d final states for 8 valid flits"
                   % (crc_set.name, hole, len(states)))
        test.notes.append("%s, hole at byte %d: %d final states for 8 valid flits" % (crc_set.name, hole, len(states)))
    return test


def test_r1(decoder, source):
    test = Test("R1 uncovered bytes and aliased double errors")
    format = FORMATS[1]
    flit = bytearray(FLIT_BYTES)
    flit[0] = 0x3C
    good = make_valid(flit, format)
    result = decoder.decode(good, 1)
    test.check(good[0] == 0x3C and result.flags() == (0, 0, 0) and result.flit == good,
               "F1 byte 0 = 0x3c: flags %s" % (result.flags(),))

    # Any value on an uncovered byte leaves its codeword clean
    for f, format in enumerate(FORMATS):
        for i in range(FLIT_BYTES):
            if format.covers(i):
                continue
            good = make_valid(source.flit(), format)
            good[i] ^= source.nonzero()
            result = decoder.decode(good, f)
            test.check(result.outcomes[codeword(i)][0] == CLEAN and result.flit == good,
                       "%s uncovered byte %d" % (format.name, i))

    # Every double error in codeword 0 of F1 that aliases past the covered range. With the first
    # error scaled to 1, a pair of positions and a target position fix the second error value.
    format = FORMATS[1]
    hi = format.ranges[0][1]
    counts = {"uncovered byte": 0, "beyond the codeword": 0}
    for p1 in range(hi + 1):
        for p2 in range(p1 + 1, hi + 1):
            for p in range(hi + 1, gf256.ORDER):
                e2 = gf256.div(gf256.power(p1) ^ gf256.power(p), gf256.power(p) ^ gf256.power(p2))
                first = byte_index(0, p1)
                second = byte_index(0, p2)
                s0 = 1 ^ e2
                s1 = (gf256.field_apply(decoder.lane_field(1, first // 16, first % 16), 1)
                      ^ gf256.field_apply(decoder.lane_field(1, second // 16, second % 16), e2))
                kind = "uncovered byte" if p < LENGTHS[0] else "beyond the codeword"
                counts[kind] += 1
                outcome = locate(0, s0, s1, decoder.formats[1].ranges)
                test.check(outcome[0] == UNCORRECTABLE, "F1 positions %d, %d alias to %d: %s" % (p1, p2, p, outcome))
                if p < LENGTHS[0] and counts[kind] % 50 or p >= LENGTHS[0] and counts[kind] % 5000:
                    continue
                good = make_valid(source.flit(), format)
                bad = bytearray(good)
                scale = source.nonzero()
                bad[first] ^= scale
                bad[second] ^= gf256.mul(scale, e2)
                result = decoder.decode(bad, 1)
                test.check(result.outcomes[0][0] == UNCORRECTABLE and result.flit == bad
                           and result.flags()[:2] == (0, 1),
                           "F1 flit with positions %d, %d aliased to %d: %s" % (p1, p2, p, result.outcomes[0]))
    test.notes.append("F1 codeword 0 double errors aliased onto an %s: %d, %s: %d (times 255 scales)"
                      % tuple(item for pair in counts.items() for item in pair))
    return test


def test_vectors(decoder, vectors):
    test = Test("vectors replayed through the images")
    test.check(len(vectors) == 64 * RECORD_LINES, "%d vector lines" % len(vectors))
    per_format = [0] * 4
    counters = Counters()
    for n in range(len(vectors) // RECORD_LINES):
        record = vectors[RECORD_LINES * n:RECORD_LINES * (n + 1)]
        header = record[0]
        f = header & 3
        per_format[f] += 1
        flit_in = beats_flit(record[1:17])
        flit_out = beats_flit(record[17:33])
        expected = ((header >> 8) & 1, (header >> 9) & 1, (header >> 10) & 1)
        test.check(header & ~0xF03 == 0, "record %d: header 0x%x" % (n, header))
        test.check(bool(header >> 11 & 1) == (n % 16 != 0), "record %d: back-to-back bit" % n)
        result = decoder.decode(flit_in, f)
        test.check(result.flit == flit_out, "record %d: output beats" % n)
        test.check(result.flags() == expected, "record %d: flags %s, file %s" % (n, result.flags(), expected))
        formula = decode(flit_in, FORMATS[f])
        test.check(formula.flit == result.flit and formula.flags() == result.flags()
                   and formula.crc_state == result.crc_state, "record %d: formula and images differ" % n)
        test.check(counters.count(result) == bool(expected[2]), "record %d: crc_error out" % n)
    test.check(per_format == [16] * 4, "records per format %s" % per_format)
    test.notes.append("counters over the vectors: %s"
                      % ", ".join("%s %d" % item for item in counters.values.items()))
    return test


def test_counters(decoder, source):
    test = Test("counters")
    result = decoder.decode(make_valid(source.flit(), FORMATS[0]), 0)
    counters = Counters()
    test.check(counters.count(result, checked=False), "unchecked flit leaves without crc_error")
    test.check(counters.values["UNCHECKED"] == 1 and counters.values["CRC_ERRORS"] == 0, "unchecked counts")
    counters.values["FLITS"] = 0xFFFFFFFF
    counters.count(result)
    test.check(counters.values["FLITS"] == 0, "FLITS does not wrap")
    counters.clear()
    test.check(sum(counters.values.values()) == 0, "clear")
    return test


def test_error_log(decoder, source):
    test = Test("first-error log of stepping D")
    format = FORMATS[0]

    def flit_with(first, second, crc_field=False):
        """Equal errors at two bytes of one codeword leave S0 at zero, so the codeword is uncorrectable."""
        flit = make_valid(source.flit(), format)
        value = source.nonzero()
        if first is not None:
            flit[first] ^= value
            flit[second] ^= value
        if crc_field:
            flit[3] ^= value
            flit = encode(flit, format)
        return decoder.decode(flit, 0)

    clean = flit_with(None, None)
    uncorrectable = flit_with(CHECK_BYTES[0], CHECK_BYTES[3])
    crc_error = flit_with(None, None, crc_field=True)
    both = flit_with(0, 3)
    test.check(clean.flags() == (0, 0, 0), "clean flit flags %s" % (clean.flags(),))
    test.check(uncorrectable.flags() == (0, 1, 0), "check-byte double error flags %s" % (uncorrectable.flags(),))
    test.check(crc_error.flags() == (0, 0, 1), "CRC field error flags %s" % (crc_error.flags(),))
    test.check(both.flags() == (0, 1, 1), "data double error flags %s" % (both.flags(),))

    def log(counters):
        return counters.read(STATUS, True) >> 7, counters.read(ERROR_FLIT, True)

    # first failure, later failures, clear
    counters = Counters()
    test.check(log(counters) == (0, 0), "log after reset %s" % (log(counters),))
    for _ in range(3):
        counters.count(clean)
    counters.count(uncorrectable)
    test.check(log(counters) == (0b011, 3), "first uncorrectable flit logs %s" % (log(counters),))
    counters.count(crc_error)
    counters.count(both)
    test.check(log(counters) == (0b011, 3), "later failures changed the log to %s" % (log(counters),))
    test.check(counters.values["UNCORRECTABLE"] == 2 and counters.values["CRC_ERRORS"] == 2,
               "counters beside the log %s" % counters.values)
    counters.clear()
    test.check(log(counters) == (0, 0), "log after a clear %s" % (log(counters),))

    counters.count(clean)
    counters.count(crc_error)
    test.check(log(counters) == (0b101, 1), "first CRC failure logs %s" % (log(counters),))
    counters.clear()
    counters.count(both)
    test.check(log(counters) == (0b111, 0), "flit failing both ways logs %s" % (log(counters),))

    # unchecked flits: logged only when counted in UNCORRECTABLE, and then never with [9]
    counters.clear()
    counters.count(clean, checked=False)
    counters.count(crc_error, checked=False)
    test.check(log(counters) == (0, 0), "flits counted only in UNCHECKED logged %s" % (log(counters),))
    counters.count(both, checked=False)
    test.check(log(counters) == (0b011, 2), "unchecked uncorrectable flit logs %s" % (log(counters),))

    # ERROR_FLIT is FLITS before the flit, modulo 2^32 like FLITS
    counters.clear()
    counters.values["FLITS"] = 0xFFFFFFFF
    counters.count(crc_error)
    test.check(log(counters) == (0b101, 0xFFFFFFFF) and counters.values["FLITS"] == 0,
               "failure at FLITS 0xFFFFFFFF logs %s" % (log(counters),))
    counters.clear()
    counters.values["FLITS"] = 0xFFFFFFFF
    for _ in range(6):
        counters.count(clean)
    counters.count(uncorrectable)
    test.check(log(counters) == (0b011, 5), "failure after 2^32 + 5 flits logs %s" % (log(counters),))

    # released revisions: STATUS[9:7] read 0 and 0x0124 is unmapped, whatever the log holds
    test.check(counters.logged and counters.read(STATUS) == 0 and counters.read(ERROR_FLIT) == 0,
               "released revisions read the log")
    test.check(counters.read(0x0118) == counters.read(0x0118, True) == 1, "UNCORRECTABLE read")
    return test


def test_check_overlap():
    test = Test("CRC run against the check bytes")
    for crc_set in SETS:
        test.check(not any(crc_set.covered(i) for i in CHECK_BYTES), "%s covers check bytes" % crc_set.name)
    overlapping = CrcSet("overlap", CRC64_ECMA, 0, 255, 248)
    try:
        make_valid(bytes(FLIT_BYTES), FORMATS[0], [overlapping, overlapping])
        refused = False
    except ValueError:
        refused = True
    test.check(refused, "a set over the check bytes was accepted")
    return test


def test_reference():
    test = Test("bitwise CRC check values")
    test.check(CRC64_ECMA.compute(b"123456789") == 0x6C40DF5F0B497347, "CRC-64 check value")
    test.check(CRC32.compute(b"123456789") == 0xFC891918, "CRC-32 check value")
    return test


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--break", dest="broken", choices=BREAKS,
                        help="spoil one input to see its check fail")
    arguments = parser.parse_args()

    syn, crc, registers, vectors = load(arguments.cases, arguments.broken)
    decoder = ImageDecoder(syn, crc, registers)
    source = Source(SEED)
    tests = [
        test_field(),
        test_layout(),
        test_reference(),
        test_coverage(decoder, registers),
        test_r12(decoder, source),
        test_r11(decoder, source),
        test_machine(decoder, source),
        test_hole(decoder, source, arguments.broken),
        test_r1(decoder, source),
        test_check_overlap(),
        test_counters(decoder, source),
        test_vectors(decoder, vectors),
        test_error_log(decoder, source),
    ]

    failed = 0
    for test in tests:
        if test.count == 0:
            test.failures.append("no checks ran")
        status = "FAIL" if test.failures else "PASS"
        print("%s  %-52s %6d checks, %d failed" % (status, test.name, test.count, len(test.failures)))
        for text in test.notes:
            print("      %s" % text)
        for text in test.failures[:5]:
            print("      %s" % text)
        failed += bool(test.failures)
    for s, machine in enumerate(decoder.machines[:len(SETS)]):
        print("  set %d: start 0x%016x, residue 0x%016x" % (s, machine.start, machine.residue))
    print("selftest %s" % ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
