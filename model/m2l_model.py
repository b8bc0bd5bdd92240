#!/usr/bin/env python3
# BILBY-M2L reference model

import argparse
import random
import sys
from dataclasses import dataclass
from fractions import Fraction
from pathlib import Path

NODES = 64
RANK_MAX = 32
BANKS = 4
BANK_WORDS = 64
SLOTS = 16
BEATS = 263
SIGMA_BEAT = 256
WEIGHT_BEAT = 258
HEADER_BEAT = 262
CHARGE_BEATS = 16
RESULT_BEATS = 32
ACC_BITS = 40
LANES = 16

# V passes of a pair, by blocks of four ranks and by ranks left over
BLOCK_PASSES = {
    0: (),
    1: ("quarter",),
    2: ("quarter", "quarter"),
    3: ("half", "quarter"),
    4: ("half", "quarter", "quarter"),
    5: ("full", "quarter"),
    6: ("full", "half"),
    7: ("full", "half", "quarter"),
    8: ("full", "full"),
}
LEFTOVER_PASSES = {0: (), 1: ("sixteenth",), 2: ("eighth",), 3: ("eighth", "sixteenth")}
SHAPE_RANKS = {"full": 16, "half": 8, "quarter": 4, "eighth": 2, "sixteenth": 1}

# A half pass drains 8 ranks but a sixteenth pass lasts only 4 cycles, so rank 25 takes two quarters.
RANK_25_PASSES = ("full", "quarter", "quarter", "sixteenth")

INT16_MIN = -(1 << 15)
INT16_MAX = (1 << 15) - 1
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# header fields as (low bit, width)
HEADER_FIELDS = {
    "code": (0, 16),
    "rank_minus_1": (16, 5),
    "v_shift": (24, 5),
    "s_shift": (32, 5),
    "o_shift": (40, 5),
}
HEADER_FIELD_MASK = sum(((1 << width) - 1) << low for low, width in HEADER_FIELDS.values())


# rounding and saturation

def rnd(x, n):
    if n == 0:
        return x
    s = 1 if x < 0 else 0
    return (x + (1 << (n - 1)) - s) >> n


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(x, low), high)


def sat16(x):
    return sat(x, 16)


def sat32(x):
    return sat(x, 32)


# arithmetic steps

def check_int16(name, values):
    for value in values:
        if not isinstance(value, int) or not INT16_MIN <= value <= INT16_MAX:
            raise ValueError(f"{name} holds {value!r}, outside 16-bit signed")


def check_accumulator(name, values):
    for value in values:
        if not -(1 << (ACC_BITS - 1)) <= value < (1 << (ACC_BITS - 1)):
            raise OverflowError(f"{name} {value} overflows {ACC_BITS} bits")


def weigh(q, w):
    return [sat16(rnd(w[j] * q[j], 15)) for j in range(NODES)]


def v_stage(Vt, wq, rank):
    return [sum(Vt[k][j] * wq[j] for j in range(NODES)) for k in range(rank)]


def scale(sigma, tn, s_shift):
    return [sat16(rnd(sigma[k] * tn[k], s_shift)) for k in range(len(tn))]


def u_stage(Ut, s, rank):
    return [sum(Ut[k][i] * s[k] for k in range(rank)) for i in range(NODES)]


def pair_trace(q, w, Vt, sigma, Ut, rank, v_shift, s_shift, o_shift):
    if not 1 <= rank <= RANK_MAX:
        raise ValueError(f"rank {rank} outside 1..{RANK_MAX}")
    for name, shift in (("v_shift", v_shift), ("s_shift", s_shift), ("o_shift", o_shift)):
        if not 0 <= shift <= 31:
            raise ValueError(f"{name} {shift} outside 0..31")
    check_int16("q", q[:NODES])
    check_int16("w", w[:NODES])
    check_int16("sigma", sigma[:rank])
    for k in range(rank):
        check_int16(f"Vt[{k}]", Vt[k][:NODES])
        check_int16(f"Ut[{k}]", Ut[k][:NODES])

    wq_product = [w[j] * q[j] for j in range(NODES)]
    wq = weigh(q, w)
    t = v_stage(Vt, wq, rank)
    check_accumulator("t", t)
    tn = [sat16(rnd(x, v_shift)) for x in t]
    s_product = [sigma[k] * tn[k] for k in range(rank)]
    s = scale(sigma, tn, s_shift)
    L = u_stage(Ut, s, rank)
    check_accumulator("L", L)
    out = [sat32(rnd(x, o_shift)) for x in L]

    # every narrowing as (input, shift, width, result)
    narrowings = {
        "wq": (wq_product, 15, 16, wq),
        "tn": (t, v_shift, 16, tn),
        "s": (s_product, s_shift, 16, s),
        "out": (L, o_shift, 32, out),
    }
    return {"wq": wq, "t": t, "tn": tn, "s": s, "L": L, "out": out, "narrowings": narrowings}


def compute_pair(q, w, Vt, sigma, Ut, rank, v_shift, s_shift, o_shift):
    return pair_trace(q, w, Vt, sigma, Ut, rank, v_shift, s_shift, o_shift)["out"]


# offset factors

@dataclass
class Offset:
    code: int
    rank: int
    v_shift: int
    s_shift: int
    o_shift: int
    w: list
    Vt: list
    sigma: list
    Ut: list
    spare: int = 0

    def __post_init__(self):
        # Pad the rows at and above the rank, which the stream still carries.
        self.w = list(self.w) + [0] * (NODES - len(self.w))
        self.sigma = list(self.sigma) + [0] * (RANK_MAX - len(self.sigma))
        self.Vt = [list(row) for row in self.Vt] + [[0] * NODES for _ in range(RANK_MAX - len(self.Vt))]
        self.Ut = [list(row) for row in self.Ut] + [[0] * NODES for _ in range(RANK_MAX - len(self.Ut))]
        if self.spare & HEADER_FIELD_MASK:
            raise ValueError("spare header bits overlap the header fields")

    def compute(self, q):
        return compute_pair(q, self.w, self.Vt, self.sigma, self.Ut, self.rank,
                            self.v_shift, self.s_shift, self.o_shift)

    def trace(self, q):
        return pair_trace(q, self.w, self.Vt, self.sigma, self.Ut, self.rank,
                          self.v_shift, self.s_shift, self.o_shift)


# word packing

def pack(values, width):
    mask = (1 << width) - 1
    word = 0
    for n, value in enumerate(values):
        word |= (value & mask) << (width * n)
    return word


def unpack(word, width, count):
    mask = (1 << width) - 1
    values = []
    for n in range(count):
        value = (word >> (width * n)) & mask
        if value >> (width - 1):
            value -= 1 << width
        values.append(value)
    return values


def check_lanes(lanes):
    if lanes != LANES:
        raise ValueError(f"LANES {lanes} is not supported, the pass shapes need {LANES}")


def v_passes(rank):
    """Return (shape, first rank, ranks) of every V pass of a pair, in order."""
    if not 1 <= rank <= RANK_MAX:
        raise ValueError(f"rank {rank} outside 1..{RANK_MAX}")
    shapes = RANK_25_PASSES if rank == 25 else BLOCK_PASSES[rank // 4] + LEFTOVER_PASSES[rank % 4]
    passes = []
    first = 0
    for shape in shapes:
        passes.append((shape, first, SHAPE_RANKS[shape]))
        first += SHAPE_RANKS[shape]
    return passes


def v_slot(shape, first, bank, address, slot):
    """Return (k, j) of one slot of a V word in the pass of this shape whose first rank is first."""
    c, m = divmod(slot, 4)
    t = 4 * (address - first) + c
    if shape == "full":
        return first + 4 * bank + m, t
    if shape == "half":
        return first + 4 * (bank % 2) + m, 32 * (bank // 2) + t
    if shape == "quarter":
        return first + m, 16 * bank + t
    if shape == "eighth":
        return first + (1 if m in (1, 2) else 0), 16 * bank + 8 * (m // 2) + t
    return first, 16 * bank + 4 * m + t


def u_slot(rank, bank, address, slot):
    """Return (k, i) of one slot of a packed U word."""
    c, m = divmod(slot, 4)
    u, k = divmod(4 * (address - 32) + c, rank)
    return k, 16 * u + 4 * bank + m


def bank_slot(rank, bank, address, slot):
    """Return (stage, k, column) of one slot of a bank word, or None for a word that no pass reads."""
    if address >= 32:
        if address >= 32 + rank:
            return None
        k, i = u_slot(rank, bank, address, slot)
        return "U", k, i
    for shape, first, ranks in v_passes(rank):
        if first <= address < first + ranks:
            k, j = v_slot(shape, first, bank, address, slot)
            return "V", k, j
    return None


def filler_slot(bank, address, slot):
    # Unused words repeat the rank-32 layout, so they carry the offset's own rows above the rank.
    return bank_slot(RANK_MAX, bank, address, slot)


def header_word(offset):
    fields = {
        "code": offset.code,
        "rank_minus_1": offset.rank - 1,
        "v_shift": offset.v_shift,
        "s_shift": offset.s_shift,
        "o_shift": offset.o_shift,
    }
    word = offset.spare
    for name, value in fields.items():
        low, width = HEADER_FIELDS[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"header field {name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def factor_beats(offset, lanes=LANES):
    check_lanes(lanes)
    beats = []

    # bank words
    for beat in range(BANKS * BANK_WORDS):
        bank, address = divmod(beat, BANK_WORDS)
        values = []
        for slot in range(SLOTS):
            stage, k, column = bank_slot(offset.rank, bank, address, slot) or filler_slot(bank, address, slot)
            matrix = offset.Vt if stage == "V" else offset.Ut
            values.append(matrix[k][column])
        check_int16(f"bank word {beat}", values)
        beats.append(pack(values, 16))

    # singular values and weights
    for n in range(2):
        beats.append(pack(offset.sigma[16 * n:16 * n + 16], 16))
    for n in range(4):
        beats.append(pack(offset.w[16 * n:16 * n + 16], 16))
    check_int16("sigma", offset.sigma)
    check_int16("w", offset.w)

    beats.append(header_word(offset))
    return beats


def header_fields(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in HEADER_FIELDS.items()}


def decode_beats(beats, lanes=LANES):
    """Rebuild an offset from its beats, with 0 in the Vt and Ut rows from the rank up, which no pass carries."""
    check_lanes(lanes)
    if len(beats) != BEATS:
        raise ValueError(f"{len(beats)} beats, expected {BEATS}")
    header = beats[HEADER_BEAT]
    fields = header_fields(header)
    rank = fields["rank_minus_1"] + 1
    Vt = [[None] * NODES for _ in range(RANK_MAX)]
    Ut = [[None] * NODES for _ in range(RANK_MAX)]

    # bank words, each factor of a V pass or U pass exactly once
    for beat in range(BANKS * BANK_WORDS):
        bank, address = divmod(beat, BANK_WORDS)
        values = unpack(beats[beat], 16, SLOTS)
        for slot in range(SLOTS):
            place = bank_slot(rank, bank, address, slot)
            if place is None:
                continue
            stage, k, column = place
            if k >= rank:
                raise ValueError(f"{stage}t[{k}][{column}] is placed at rank {rank}")
            matrix = Vt if stage == "V" else Ut
            if matrix[k][column] is not None:
                raise ValueError(f"{stage}t[{k}][{column}] is placed twice")
            matrix[k][column] = values[slot]
    for name, matrix in (("Vt", Vt), ("Ut", Ut)):
        if any(value is None for row in matrix[:rank] for value in row):
            raise ValueError(f"{name} rows 0..{rank - 1} are not covered by the bank words")
        matrix[rank:] = [[0] * NODES for _ in range(RANK_MAX - rank)]

    sigma = unpack(beats[SIGMA_BEAT], 16, 16) + unpack(beats[SIGMA_BEAT + 1], 16, 16)
    w = []
    for n in range(4):
        w += unpack(beats[WEIGHT_BEAT + n], 16, 16)
    return Offset(code=fields["code"], rank=rank,
                  v_shift=fields["v_shift"], s_shift=fields["s_shift"], o_shift=fields["o_shift"],
                  w=w, Vt=Vt, sigma=sigma, Ut=Ut, spare=header & ~HEADER_FIELD_MASK)


def offset_differences(a, b):
    """Name the fields in which two offsets differ, counting only the rows below the rank."""
    names = [name for name in ("code", "rank", "v_shift", "s_shift", "o_shift", "spare", "w")
             if getattr(a, name) != getattr(b, name)]
    rank = min(a.rank, b.rank)
    for name in ("Vt", "sigma", "Ut"):
        if getattr(a, name)[:rank] != getattr(b, name)[:rank]:
            names.append(name)
    return names


def charge_beats(q):
    check_int16("q", q)
    return [pack(q[4 * n:4 * n + 4], 16) for n in range(CHARGE_BEATS)]


def decode_charges(beats):
    q = []
    for word in beats:
        q += unpack(word, 16, 4)
    return q


def result_beats(out):
    for value in out:
        if not INT32_MIN <= value <= INT32_MAX:
            raise ValueError(f"result {value} outside 32-bit signed")
    return [pack(out[2 * n:2 * n + 2], 32) for n in range(RESULT_BEATS)]


def decode_results(beats):
    out = []
    for word in beats:
        out += unpack(word, 32, 2)
    return out


# case folders

def read_hex(path):
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        try:
            words.append(int(text, 16))
        except ValueError:
            raise ValueError(f"{path}:{number}: not a hex word: {text!r}") from None
    return words


def verify_case(folder):
    """Recompute expected.hex of a case folder from its beats and charges."""
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    if len(meta) != 2:
        raise ValueError(f"{folder}/meta.hex holds {len(meta)} words, expected 2")
    offsets_count, pairs_count = meta
    beats = read_hex(folder / "beats.hex")
    pairs = read_hex(folder / "pairs.hex")
    charges = read_hex(folder / "charges.hex")
    expected = read_hex(folder / "expected.hex")
    sizes = ((beats, BEATS * offsets_count, "beats"), (pairs, pairs_count, "pairs"),
             (charges, CHARGE_BEATS * pairs_count, "charges"),
             (expected, RESULT_BEATS * pairs_count, "expected"))
    for words, count, name in sizes:
        if len(words) != count:
            raise ValueError(f"{folder}/{name}.hex holds {len(words)} words, expected {count}")

    offsets = [decode_beats(beats[BEATS * o:BEATS * (o + 1)]) for o in range(offsets_count)]
    mismatches = 0
    previous = 0
    for p, descriptor in enumerate(pairs):
        index = descriptor & 0xFF
        if index >= offsets_count or index < previous:
            raise ValueError(f"pair {p} names offset {index}, out of order or range")
        previous = index
        q = decode_charges(charges[CHARGE_BEATS * p:CHARGE_BEATS * (p + 1)])
        out = offsets[index].compute(q)
        words = result_beats(out)
        for n in range(RESULT_BEATS):
            if words[n] != expected[RESULT_BEATS * p + n]:
                mismatches += 1
    return pairs_count, mismatches


# self-test

def reference_rnd(x, n):
    # Round half away from zero with exact fractions, independent of rnd().
    value = Fraction(x, 1 << n)
    magnitude = int(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def random_offset(rng, rank):
    def value():
        return rng.randint(INT16_MIN, INT16_MAX)
    return Offset(code=rng.randint(0, 0xFFFF), rank=rank,
                  v_shift=rng.randint(0, 31), s_shift=rng.randint(0, 31), o_shift=rng.randint(0, 31),
                  w=[value() for _ in range(NODES)],
                  Vt=[[value() for _ in range(NODES)] for _ in range(RANK_MAX)],
                  sigma=[value() for _ in range(RANK_MAX)],
                  Ut=[[value() for _ in range(NODES)] for _ in range(RANK_MAX)])


def selftest_checks():
    checks = []

    def check(function):
        checks.append(function)
        return function

    @check
    def rounding_at_halves():
        cases = [
            (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2), (2, 1, 1), (-2, 1, -1),
            (1 << 14, 15, 1), (-(1 << 14), 15, -1), (3 << 14, 15, 2), (-(3 << 14), 15, -2),
            ((1 << 14) - 1, 15, 0), (-(1 << 14) + 1, 15, 0),
            (1 << 30, 31, 1), (-(1 << 30), 31, -1), (3 << 30, 31, 2), (-(3 << 30), 31, -2),
            ((1 << 30) - 1, 31, 0), (-(1 << 30) + 1, 31, 0), (-1, 31, 0),
            (-(1 << 36), 31, -32), ((1 << 36) - 1, 31, 32),
            (12345, 0, 12345), (-12345, 0, -12345), (-(1 << 39), 0, -(1 << 39)),
        ]
        return [f"rnd({x}, {n}) = {rnd(x, n)}, expected {want}"
                for x, n, want in cases if rnd(x, n) != want]

    @check
    def rounding_against_fractions():
        rng = random.Random(11)
        errors = []
        values = list(range(-70, 71))
        for n in range(32):
            samples = values + [rng.randint(-(1 << 39), (1 << 39) - 1) for _ in range(200)]
            samples += [sign * ((2 * rng.randint(0, 1 << 8) + 1) << (n - 1)) for sign in (1, -1)
                        for _ in range(20)] if n else []
            for x in samples:
                if rnd(x, n) != reference_rnd(x, n):
                    errors.append(f"rnd({x}, {n}) = {rnd(x, n)}, exact {reference_rnd(x, n)}")
        return errors[:10]

    @check
    def saturation_at_both_ends():
        cases = [
            (sat16, 32767, 32767), (sat16, 32768, 32767), (sat16, 1 << 36, 32767),
            (sat16, -32768, -32768), (sat16, -32769, -32768), (sat16, -(1 << 36), -32768),
            (sat32, INT32_MAX, INT32_MAX), (sat32, INT32_MAX + 1, INT32_MAX),
            (sat32, INT32_MIN, INT32_MIN), (sat32, INT32_MIN - 1, INT32_MIN),
            (sat16, 0, 0), (sat32, -1, -1),
        ]
        errors = [f"{function.__name__}({x}) = {function(x)}, expected {want}"
                  for function, x, want in cases if function(x) != want]

        # weighting saturates only upwards
        if weigh([INT16_MIN] * NODES, [INT16_MIN] * NODES)[0] != INT16_MAX:
            errors.append("w = q = -32768 does not saturate wq to 32767")
        if weigh([INT16_MAX] * NODES, [INT16_MIN] * NODES)[0] != -32767:
            errors.append("w = -32768, q = 32767 does not give wq = -32767")
        return errors

    @check
    def pair_saturates_at_shift_0():
        # wq = 32767, t = 64 * 32767 * 32767, tn and s saturate, L = 32 * Ut * s
        minimum = [INT16_MIN] * NODES
        Vt = [[INT16_MAX] * NODES for _ in range(RANK_MAX)]
        Ut = [[INT16_MAX] * NODES for _ in range(RANK_MAX)]
        errors = []
        for sign, want in ((INT16_MAX, INT32_MAX), (INT16_MIN, INT32_MIN)):
            trace = pair_trace(minimum, minimum, Vt, [sign] * RANK_MAX, Ut, RANK_MAX, 0, 0, 0)
            if trace["tn"] != [INT16_MAX] * RANK_MAX:
                errors.append("tn does not saturate high")
            if trace["s"] != [sat16(sign * INT16_MAX)] * RANK_MAX:
                errors.append(f"s = {trace['s'][0]} with sigma {sign}")
            if trace["out"] != [want] * NODES:
                errors.append(f"out = {trace['out'][0]}, expected {want}")
        return errors

    @check
    def pair_at_shift_31():
        # wq = 32767, t = -(64 * 32767 * 32768) = -(2^36 - 2^21), tn = -32
        Vt = [[INT16_MIN] * NODES for _ in range(RANK_MAX)]
        Ut = [[INT16_MIN] * NODES for _ in range(RANK_MAX)]
        sigma = [INT16_MAX] * RANK_MAX
        trace = pair_trace([INT16_MIN] * NODES, [INT16_MIN] * NODES, Vt, sigma, Ut, RANK_MAX, 31, 31, 0)
        errors = []
        if trace["tn"] != [-32] * RANK_MAX:
            errors.append(f"tn = {trace['tn'][0]}, expected -32")
        if trace["s"] != [0] * RANK_MAX:
            errors.append(f"s = {trace['s'][0]}, expected 0 (-32 * 32767 / 2^31)")

        # tn = -32768 and sigma = 32767 saturate s to -32768, so L = 2^30, which rounds to 1 at shift 31
        Ut = [[INT16_MIN] * NODES] + [[0] * NODES for _ in range(RANK_MAX - 1)]
        trace = pair_trace([INT16_MIN] * NODES, [INT16_MIN] * NODES, Vt, sigma, Ut, 1, 0, 0, 31)
        if trace["s"][0] != INT16_MIN or trace["out"] != [1] * NODES:
            errors.append(f"s = {trace['s'][0]}, out = {trace['out'][0]}, expected -32768 and 1")
        return errors

    @check
    def hand_worked_example():
        # q0 = 1000 and w0 = 0.5 give wq0 = 500; q1 = -3 and w1 = 32767 give -98301 / 2^15 = -2.9999, so -3
        # t0 = 8192 * 500 + (-32768) * (-3) = 2^22, so tn0 = 4096 at v_shift 10
        # s0 = 24576 * 4096 / 2^15 = 3072
        # L = 3072 * (32767, -32768, 1, -1), over 2^11: 49150.5, -49152, 1.5, -1.5
        q = [1000, -3] + [0] * 62
        w = [16384, 32767] + [0] * 62
        Vt = [[8192, -32768] + [0] * 62]
        Ut = [[32767, -32768, 1, -1] + [0] * 60]
        trace = pair_trace(q, w, Vt, [24576], Ut, 1, 10, 15, 11)
        want = {"wq": [500, -3] + [0] * 62, "t": [1 << 22], "tn": [4096], "s": [3072],
                "out": [49151, -49152, 2, -2] + [0] * 60}
        return [f"{name} = {trace[name][:4]}, expected {value[:4]}"
                for name, value in want.items() if trace[name] != value]

    @check
    def rows_above_rank_ignored():
        rng = random.Random(12)
        errors = []
        for rank in (7, 10, 11):
            offset = random_offset(rng, rank)
            q = [rng.randint(INT16_MIN, INT16_MAX) for _ in range(NODES)]
            before = offset.compute(q)
            beats_before = factor_beats(offset)
            for k in range(rank, RANK_MAX):
                offset.sigma[k] = rng.randint(INT16_MIN, INT16_MAX)
                offset.Vt[k] = [rng.randint(INT16_MIN, INT16_MAX) for _ in range(NODES)]
                offset.Ut[k] = [rng.randint(INT16_MIN, INT16_MAX) for _ in range(NODES)]
            if offset.compute(q) != before:
                errors.append(f"rank {rank}: rows at or above the rank change the result")

            # only unused words and the singular values move
            beats = factor_beats(offset)
            unused = {BANK_WORDS * bank + address for bank in range(BANKS)
                      for address in list(range(rank, 32)) + list(range(32 + rank, BANK_WORDS))}
            moved = [beat for beat in range(BEATS) if beats[beat] != beats_before[beat]]
            stray = [beat for beat in moved if beat not in unused and beat not in (SIGMA_BEAT, SIGMA_BEAT + 1)]
            if stray:
                errors.append(f"rank {rank}: rows above the rank move beats {stray[:4]}")
            if not moved:
                errors.append(f"rank {rank}: unused words do not carry the rows above the rank")
            if decode_beats(beats).compute(q) != before:
                errors.append(f"rank {rank}: decoded offset gives another result")
        return errors

    @check
    def bank_words_by_hand():
        # mark each factor with its position: Vt[k][j] = 64 k + j, Ut[k][i] = -(64 k + i) - 1
        Vt = [[64 * k + j for j in range(NODES)] for k in range(RANK_MAX)]
        Ut = [[-(64 * k + i) - 1 for i in range(NODES)] for k in range(RANK_MAX)]

        # (rank, bank, word, slot, factor), slot 4 c + m
        cases = [
            # quarter from rank 0
            (4, 0, 0, 0, Vt[0][0]), (4, 1, 2, 6, Vt[2][25]), (4, 2, 3, 13, Vt[1][47]),
            (4, 3, 3, 15, Vt[3][63]),
            # half from rank 0, quarter from rank 8
            (12, 0, 0, 0, Vt[0][0]), (12, 1, 0, 1, Vt[5][0]), (12, 3, 5, 6, Vt[6][53]),
            (12, 2, 7, 15, Vt[3][63]), (12, 0, 8, 0, Vt[8][0]), (12, 1, 9, 7, Vt[11][21]),
            (12, 2, 10, 8, Vt[8][42]), (12, 3, 11, 15, Vt[11][63]),
            # half from rank 0, quarters from ranks 8 and 12
            (16, 1, 3, 4, Vt[4][13]), (16, 2, 9, 2, Vt[10][36]), (16, 0, 12, 0, Vt[12][0]),
            (16, 2, 13, 9, Vt[13][38]), (16, 3, 15, 15, Vt[15][63]),
            # full from rank 0, quarter from rank 16
            (20, 1, 0, 0, Vt[4][0]), (20, 2, 6, 9, Vt[9][26]), (20, 3, 15, 15, Vt[15][63]),
            (20, 0, 16, 0, Vt[16][0]), (20, 1, 17, 0, Vt[16][20]), (20, 1, 17, 6, Vt[18][21]),
            (20, 2, 18, 12, Vt[16][43]), (20, 3, 19, 15, Vt[19][63]),
            # full from rank 0, half from rank 16
            (24, 2, 10, 7, Vt[11][41]), (24, 0, 16, 0, Vt[16][0]), (24, 1, 16, 3, Vt[23][0]),
            (24, 3, 20, 5, Vt[21][49]), (24, 2, 23, 15, Vt[19][63]),
            # full from rank 0, half from rank 16, quarter from rank 24
            (28, 0, 1, 4, Vt[0][5]), (28, 2, 17, 1, Vt[17][36]), (28, 1, 19, 10, Vt[22][14]),
            (28, 0, 24, 0, Vt[24][0]), (28, 1, 25, 4, Vt[24][21]), (28, 2, 26, 11, Vt[27][42]),
            (28, 3, 27, 15, Vt[27][63]),
            # two full passes, k = 16 v + 4 g + m and j = 4 (a mod 16) + c
            (32, 0, 0, 0, Vt[0][0]), (32, 0, 0, 5, Vt[1][1]), (32, 2, 9, 6, Vt[10][37]),
            (32, 1, 17, 0, Vt[20][4]), (32, 1, 17, 15, Vt[23][7]), (32, 3, 31, 15, Vt[31][63]),
            # eighth passes, members 0 and 3 on the first rank and members 1 and 2 on the second
            (10, 1, 8, 12, Vt[8][19]), (10, 1, 8, 15, Vt[8][27]), (10, 2, 9, 6, Vt[9][45]),
            (3, 0, 1, 11, Vt[0][14]), (26, 3, 25, 5, Vt[25][53]),
            # sixteenth passes, j = 16 g + 4 m + t
            (11, 0, 10, 0, Vt[10][0]), (11, 3, 10, 9, Vt[10][54]), (11, 3, 10, 15, Vt[10][63]),
            (1, 2, 0, 7, Vt[0][45]), (13, 0, 12, 0, Vt[12][0]),
            # rank 25: quarters from ranks 16 and 20, then a sixteenth
            (25, 2, 20, 13, Vt[21][35]), (25, 1, 24, 4, Vt[24][17]),
            # unused V words in the rank-32 layout
            (4, 1, 4, 0, Vt[4][16]), (12, 0, 12, 0, Vt[0][48]), (16, 3, 16, 0, Vt[28][0]),
            (20, 0, 20, 0, Vt[16][16]), (24, 1, 24, 0, Vt[20][32]), (28, 3, 31, 15, Vt[31][63]),
            (10, 3, 11, 15, Vt[15][47]), (1, 3, 3, 15, Vt[15][15]), (25, 0, 25, 0, Vt[16][36]),
            # packed U words, s = u r + k in word 32 + s / 4, cycle s mod 4
            (4, 0, 32, 0, Ut[0][0]), (12, 0, 32, 6, Ut[1][2]), (20, 2, 45, 9, Ut[14][41]),
            (32, 3, 63, 15, Ut[31][63]), (3, 1, 32, 13, Ut[0][21]), (10, 0, 41, 3, Ut[6][51]),
            # U pass 0 ends after cycle 1 of word 34 at rank 10, after cycle 2 at rank 11
            (10, 1, 34, 5, Ut[9][5]), (10, 1, 34, 10, Ut[0][22]), (10, 1, 34, 15, Ut[1][23]),
            (11, 2, 34, 8, Ut[10][8]), (11, 2, 34, 12, Ut[0][24]), (11, 3, 42, 15, Ut[10][63]),
            # unused U words in the rank-32 layout
            (11, 0, 43, 0, Ut[12][16]),
        ]
        errors = []
        for rank in sorted({case[0] for case in cases}):
            offset = Offset(code=0x1234, rank=rank, v_shift=1, s_shift=2, o_shift=3,
                            w=list(range(NODES)), Vt=Vt, sigma=list(range(RANK_MAX)), Ut=Ut)
            beats = factor_beats(offset)
            for case_rank, bank, address, slot, want in cases:
                got = unpack(beats[BANK_WORDS * bank + address], 16, SLOTS)[slot]
                if case_rank == rank and got != want:
                    errors.append(f"rank {rank} bank {bank} word {address} slot {slot} = {got}, expected {want}")
            if beats[SIGMA_BEAT + 1] != pack(range(16, 32), 16):
                errors.append(f"rank {rank}: sigma[16..31] misplaced")
            if unpack(beats[WEIGHT_BEAT + 3], 16, 16)[15] != 63:
                errors.append(f"rank {rank}: w[63] misplaced")
            if beats[HEADER_BEAT] != 0x1234 | (rank - 1) << 16 | 1 << 24 | 2 << 32 | 3 << 40:
                errors.append(f"rank {rank}: header {beats[HEADER_BEAT]:x}")

        # pass lists of the interface table
        passes = {
            3: [("eighth", 0, 2), ("sixteenth", 2, 1)],
            11: [("quarter", 0, 4), ("quarter", 4, 4), ("eighth", 8, 2), ("sixteenth", 10, 1)],
            25: [("full", 0, 16), ("quarter", 16, 4), ("quarter", 20, 4), ("sixteenth", 24, 1)],
            27: [("full", 0, 16), ("half", 16, 8), ("eighth", 24, 2), ("sixteenth", 26, 1)],
        }
        errors += [f"rank {rank}: passes {v_passes(rank)}" for rank, want in passes.items() if v_passes(rank) != want]
        return errors

    @check
    def bank_layout_by_rank():
        # first rank of the last V pass, ranks 1 to 32
        last_first = [0, 0, 2, 0, 4, 4, 6, 4, 8, 8, 10, 8, 12, 12, 14, 12,
                      16, 16, 18, 16, 20, 20, 22, 16, 24, 24, 26, 24, 28, 28, 30, 16]
        Vt = [[64 * k + j for j in range(NODES)] for k in range(RANK_MAX)]
        Ut = [[-(64 * k + i) - 1 for i in range(NODES)] for k in range(RANK_MAX)]
        errors = []
        for rank in range(1, RANK_MAX + 1):
            passes = v_passes(rank)

            # pass order, drain and length
            if passes[-1][1] != last_first[rank - 1]:
                errors.append(f"rank {rank}: last pass starts at {passes[-1][1]}")
            words = [address for _, first, ranks in passes for address in range(first, first + ranks)]
            if words != list(range(rank)):
                errors.append(f"rank {rank}: passes take words {words}")
            for before, after in zip(passes, passes[1:]):
                if after[2] > before[2] or 4 * after[2] < before[2]:
                    errors.append(f"rank {rank}: {after[0]} pass follows a {before[0]} pass")
            if sum(4 * ranks for *_, ranks in passes) != 4 * rank:
                errors.append(f"rank {rank}: V passes do not take {4 * rank} cycles")

            # read the marked words lane by lane, as the MAC array does
            offset = Offset(code=0, rank=rank, v_shift=0, s_shift=0, o_shift=0,
                            w=[0] * NODES, Vt=Vt, sigma=[0] * RANK_MAX, Ut=Ut)
            beats = factor_beats(offset)

            def factor(bank, address, slot):
                return unpack(beats[BANK_WORDS * bank + address], 16, SLOTS)[slot]

            seen = set()
            for shape, first, ranks in passes:
                for lane in range(LANES):
                    bank, m = divmod(lane, 4)
                    marks = [factor(bank, first + t // 4, 4 * (t % 4) + m) for t in range(4 * ranks)]
                    if len({mark // NODES for mark in marks}) != 1 or min(marks) < 0:
                        errors.append(f"rank {rank}: lane {lane} of the {shape} pass leaves its V rank")
                    seen.update(marks)
                if shape in ("full", "half", "quarter"):
                    for bank in range(BANKS):
                        for t in range(4 * ranks):
                            nodes = {factor(bank, first + t // 4, 4 * (t % 4) + m) % NODES for m in range(4)}
                            if len(nodes) != 1:
                                errors.append(f"rank {rank}: group {bank} reads nodes {nodes} in one cycle")
            if seen != {64 * k + j for k in range(rank) for j in range(NODES)}:
                errors.append(f"rank {rank}: V passes miss or repeat factors")

            # U passes back to back from word 32, one rank a cycle
            for u in range(4):
                for lane in range(LANES):
                    bank, m = divmod(lane, 4)
                    marks = []
                    for k in range(rank):
                        address, c = divmod(u * rank + k, 4)
                        marks.append(-factor(bank, 32 + address, 4 * c + m) - 1)
                    if marks != [64 * k + 16 * u + lane for k in range(rank)]:
                        errors.append(f"rank {rank}: lane {lane} of U pass {u} reads {marks[:4]}")

        # rank 32 keeps the words of release 2.0
        beats = factor_beats(Offset(code=0, rank=RANK_MAX, v_shift=0, s_shift=0, o_shift=0,
                                    w=[0] * NODES, Vt=Vt, sigma=[0] * RANK_MAX, Ut=Ut))
        for bank in range(BANKS):
            for address in range(BANK_WORDS):
                want = []
                for c in range(4):
                    for m in range(4):
                        if address < 32:
                            want.append(Vt[16 * (address // 16) + 4 * bank + m][4 * (address % 16) + c])
                        else:
                            u, w = divmod(address - 32, 8)
                            want.append(Ut[4 * w + c][16 * u + 4 * bank + m])
                if beats[BANK_WORDS * bank + address] != pack(want, 16):
                    errors.append(f"rank 32: bank {bank} word {address} differs from release 2.0")

        try:
            factor_beats(offset, lanes=8)
            errors.append("LANES 8 is accepted")
        except ValueError:
            pass
        return errors

    @check
    def bank_format_round_trip():
        rng = random.Random(13)
        errors = []
        for rank in range(1, RANK_MAX + 1):
            offset = random_offset(rng, rank)
            offset.spare = rng.getrandbits(256) & ~HEADER_FIELD_MASK
            beats = factor_beats(offset)
            if len(beats) != BEATS or any(not 0 <= b < (1 << 256) for b in beats):
                errors.append(f"rank {rank}: bad beat list")
            decoded = decode_beats(beats)
            differ = offset_differences(decoded, offset)
            if differ:
                errors.append(f"rank {rank}: decode differs in {', '.join(differ)}")

            # rows below the rank come back, the rest are 0
            if decoded.Vt[:rank] != offset.Vt[:rank] or decoded.Ut[:rank] != offset.Ut[:rank]:
                errors.append(f"rank {rank}: factor rows below the rank differ")
            if decoded.sigma != offset.sigma:
                errors.append(f"rank {rank}: singular values differ")
            if any(value for matrix in (decoded.Vt, decoded.Ut) for row in matrix[rank:] for value in row):
                errors.append(f"rank {rank}: factor rows from the rank up are not 0")
            if factor_beats(decoded)[:BANK_WORDS * BANKS] == beats[:BANK_WORDS * BANKS] and rank < RANK_MAX:
                errors.append(f"rank {rank}: unused words survive decoding")

        # the header rank decides the layout, and ranks 10 and 11 share their V passes up to rank 9
        for rank, header_rank, same_v in ((12, 32, False), (10, 11, True), (11, 10, True), (13, 14, False)):
            offset = random_offset(rng, rank)
            beats = factor_beats(offset)
            low, width = HEADER_FIELDS["rank_minus_1"]
            beats[HEADER_BEAT] = beats[HEADER_BEAT] & ~(((1 << width) - 1) << low) | (header_rank - 1) << low
            decoded = decode_beats(beats)
            rows = min(rank, header_rank)
            if decoded.rank != header_rank:
                errors.append(f"rank {rank} words read back at rank {decoded.rank}")
            if (decoded.Vt[:rows] == offset.Vt[:rows]) != same_v:
                errors.append(f"rank {rank} V words read {'differently' if same_v else 'the same'} at rank {header_rank}")
            if decoded.Ut[:rows] == offset.Ut[:rows]:
                errors.append(f"rank {rank} U words read the same at rank {header_rank}")
        return errors

    @check
    def port_beats():
        errors = []
        q = [1, -1, INT16_MIN, INT16_MAX] + list(range(60))
        words = charge_beats(q)
        if words[0] != 0x7FFF8000FFFF0001:
            errors.append(f"charge beat 0 = {words[0]:016x}")
        if decode_charges(words) != q:
            errors.append("charge round trip")
        out = [INT32_MIN, -1, INT32_MAX, 5] + list(range(-30, 30))
        words = result_beats(out)
        if words[0] != 0xFFFFFFFF80000000 or words[1] != 0x000000057FFFFFFF:
            errors.append(f"result beats 0 and 1 = {words[0]:016x} {words[1]:016x}")
        if decode_results(words) != out:
            errors.append("result round trip")
        return errors

    @check
    def accumulator_bound():
        worst = NODES * (INT16_MIN * INT16_MIN)
        return [] if worst < (1 << (ACC_BITS - 1)) else [f"64 products reach {worst}"]

    return checks


def selftest(break_rounding=False):
    if break_rounding:
        # Round halves upwards instead of away from zero, to see the checks catch it.
        def broken_rnd(x, n):
            return x if n == 0 else (x + (1 << (n - 1))) >> n
        globals()["rnd"] = broken_rnd
        print("rounding broken on purpose: halves round upwards")

    passed = failed = 0
    for check in selftest_checks():
        try:
            errors = check()
        except Exception as error:
            errors = [f"raised {type(error).__name__}: {error}"]
        if errors:
            failed += 1
            print(f"FAIL {check.__name__}")
            for line in errors[:5]:
                print(f"     {line}")
        else:
            passed += 1
            print(f"ok   {check.__name__}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="BILBY-M2L reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--break-rounding", action="store_true",
                        help="with --selftest, round halves upwards so that the checks must fail")
    parser.add_argument("--verify-case", metavar="DIR", nargs="+",
                        help="recompute expected.hex of case folders from their beats and charges")
    args = parser.parse_args()

    if args.break_rounding and not args.selftest:
        parser.error("--break-rounding needs --selftest")
    if not args.selftest and not args.verify_case:
        parser.error("give --selftest or --verify-case")

    ok = True
    if args.selftest:
        ok = selftest(args.break_rounding)
    for folder in args.verify_case or []:
        try:
            pairs, mismatches = verify_case(folder)
        except (OSError, ValueError) as error:
            print(f"FAIL {folder}: {error}")
            ok = False
            continue
        print(f"{'ok  ' if mismatches == 0 else 'FAIL'} {folder}: {pairs} pairs, {mismatches} result beats differ")
        ok = ok and mismatches == 0
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
