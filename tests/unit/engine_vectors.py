#!/usr/bin/env python3
# ----------------------------------------------------------------------
# engine_vectors.py
# Unit test vectors of the update engine
# ----------------------------------------------------------------------

"""Write the stimulus and expected results of the lane, quadratic-form
and reciprocal unit tests into a folder, from the model's step functions.

    engine_vectors.py FOLDER [--seed N] [--lanes 1|2]

Every file holds one hexadecimal word a line. Complex values are packed
with the imaginary part above the real part, as in the memories.
"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import dpd_arith as arith  # noqa: E402

# ----------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------

ROW, ERROR, REWRITE, COEF = range(4)

EXPECT_ACC   = 1
EXPECT_ENTRY = 2
EXPECT_COEF  = 3


def field(value, bits):
    return value & ((1 << bits) - 1)


def complex_word(value, bits=24):
    return field(value[0], bits) | (field(value[1], bits) << bits)


def pack(fields):
    """Concatenate (value, bits) pairs, the first one highest."""
    word = 0
    for value, bits in fields:
        word = (word << bits) | field(value, bits)
    return word


def write_words(path, words, bits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{(bits + 3) // 4}x}\n")


def signed(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def extreme(rng, bits):
    """A value that is often at or next to a limit of its format."""
    high = (1 << (bits - 1)) - 1
    return rng.choice([-high - 1, -high, high, 0, 1, -1, signed(rng, bits), signed(rng, bits)])


def extreme_pair(rng, bits):
    return (extreme(rng, bits), extreme(rng, bits))


# ----------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------

# One stimulus line a cycle (280 bits), highest field first:
#   op_valid 1, op_mode 2, op_first 1, op_last 1, op_lower 1, op_diag 1,
#   op_x 48, op_y 48, p_load 1, p_lower 1, p_shift 6, p_entry 48,
#   error_init 32, inv_lambda 24, gain_shift 7, coef_shift 7, coef_in 48, 3 zero
# One expectation line (136 bits): cycle 32, kind 8, value 96, where the
# value is {acc_im, acc_re}, {entry_mag, entry_out} or coef_out.
LANE_FIELDS = (("op_valid", 1), ("op_mode", 2), ("op_first", 1), ("op_last", 1), ("op_lower", 1),
               ("op_diag", 1), ("op_x", 48), ("op_y", 48), ("p_load", 1), ("p_lower", 1),
               ("p_shift", 6), ("p_entry", 48), ("error_init", 32), ("inv_lambda", 24),
               ("gain_shift", 7), ("coef_shift", 7), ("coef_in", 48), ("spare", 3))


def stored_entry(rng, shift):
    """A stored mantissa whose shifted value stays inside 24 bits, as
    renormalization guarantees."""
    if shift < 0:
        return extreme_pair(rng, 24) if rng.random() < 0.3 else (signed(rng, 24), signed(rng, 24))
    limit = (1 << (22 - shift)) - 1
    return (rng.randint(-limit, limit), rng.randint(-limit, limit))


def lane_group(cycles, expect, rng):
    """The four token kinds of one update, sharing its constants."""
    shift = rng.choice([-1, -1, 0, 1, 5, 13, 21, rng.randint(-1, 21)])
    pd = rng.choice([0, 1, 14, 15, 18, 19, 20, 27, 40, 66, rng.randint(0, 66)])
    inv_lambda = rng.choice([1 << 23, 0x829CBC, (1 << 24) - 1, rng.randint(1 << 23, (1 << 24) - 1)])
    constants = {"p_shift": shift, "gain_shift": pd, "coef_shift": pd + 4, "inv_lambda": inv_lambda}
    start = len(cycles)
    cycles.extend({} for _ in range(48))

    # Pass A row, P entries loaded with their tokens
    row, first_column = rng.randint(0, 15), rng.randint(0, 8)
    total = (0, 0)
    for index in range(8):
        stored = stored_entry(rng, shift)
        term = extreme_pair(rng, 16)
        upper = first_column + index >= row
        total = arith.cadd(total, arith.cmul(arith.read_entry(stored, shift, upper), term))
        cycles[start + index].update(
            op_valid=1, op_mode=ROW, op_first=int(index == 0), op_last=int(index == 7),
            op_y=complex_word(term), p_load=1, p_lower=int(not upper), p_entry=complex_word(stored))
    expect.append((start + 12, EXPECT_ACC, complex_word(total, 48)))

    # Error sum
    base = start + 8
    target = extreme_pair(rng, 16)
    total = (target[0] << 20, target[1] << 20)
    for index in range(8):
        coefficient = extreme_pair(rng, 24)
        term = extreme_pair(rng, 16)
        total = arith.csub(total, arith.cmul(arith.conj(coefficient), term))
        cycles[base + index].update(
            op_valid=1, op_mode=ERROR, op_first=int(index == 0), op_last=int(index == 7),
            op_x=complex_word(coefficient), op_y=complex_word(term), error_init=complex_word(target, 16))
    expect.append((base + 12, EXPECT_ACC, complex_word(total, 48)))

    # Pass C rewrite, MR loaded four cycles after its token
    base = start + 16
    for index in range(8):
        row, column = rng.randint(0, 15), rng.randint(0, 15)
        upper, diagonal = column >= row, column == row
        stored = stored_entry(rng, shift)
        if diagonal:
            stored = (stored[0], 0)
        gain_term = extreme_pair(rng, 24)
        k_term = extreme_pair(rng, 24)
        mr = arith.read_entry(stored, shift, upper)
        if upper:
            value = arith.rewrite_upper(mr, gain_term, k_term, pd, inv_lambda, diagonal=diagonal)
        else:
            value = arith.rewrite_lower(mr, gain_term, k_term, pd, inv_lambda)
        cycles[base + index].update(
            op_valid=1, op_mode=REWRITE, op_lower=int(not upper), op_diag=int(diagonal),
            op_x=complex_word(gain_term), op_y=complex_word(k_term))
        cycles[base + index + 4].update(p_load=1, p_lower=int(not upper), p_entry=complex_word(stored))
        magnitude = abs(value[0]) | abs(value[1])
        expect.append((base + index + 9, EXPECT_ENTRY, complex_word(value) | (magnitude << 48)))

    # Coefficient update, W arriving six cycles after its token
    base = start + 28
    for index in range(8):
        gain_term = extreme_pair(rng, 24)
        error_value = extreme_pair(rng, 24)
        coefficient = extreme_pair(rng, 24)
        value = arith.coefficient_update(coefficient, gain_term, error_value, pd)
        cycles[base + index].update(
            op_valid=1, op_mode=COEF, op_x=complex_word(gain_term), op_y=complex_word(error_value))
        cycles[base + index + 6]["coef_in"] = complex_word(coefficient)
        expect.append((base + index + 7, EXPECT_COEF, complex_word(value)))

    for cycle in cycles[start:]:
        for key, value in constants.items():
            cycle.setdefault(key, value)


def lane_vectors(folder, rng, groups):
    cycles, expect = [{} for _ in range(4)], []
    for _ in range(groups):
        lane_group(cycles, expect, rng)
    cycles.extend({} for _ in range(4))
    write_words(folder / "lane_stimulus.hex",
                [pack([(cycle.get(name, 0), bits) for name, bits in LANE_FIELDS]) for cycle in cycles], 280)
    write_words(folder / "lane_expect.hex",
                [pack([(cycle, 32), (kind, 8), (value, 96)]) for cycle, kind, value in sorted(expect)], 136)
    return len(expect)


# ----------------------------------------------------------------------
# Quadratic form
# ----------------------------------------------------------------------

# qform_rows.hex, 16 lines an update (272 bits):
#   acc_im lane 1 48, acc_re lane 1 48, acc_im lane 0 48, acc_re lane 0 48,
#   U_i 32, expected K_i 48
# qform_updates.hex, one line an update (344 bits):
#   error sums in the same order 192, exponent 8, lambda 24,
#   expected EV 48, D 52, DE 8, QA negative 4, check D 4, 4 zero
def lane_sums(rng, lanes, bits):
    parts = [(signed(rng, bits), signed(rng, bits)) for _ in range(lanes)]
    total = (sum(part[0] for part in parts), sum(part[1] for part in parts))
    parts += [(0, 0)] * (2 - lanes)
    word = pack([(parts[1][1], 48), (parts[1][0], 48), (parts[0][1], 48), (parts[0][0], 48)])
    return word, total


def qform_vectors(folder, rng, updates, lanes):
    rows, lines = [], []
    for _ in range(updates):
        exponent = rng.choice([-32, -15, -14, 0, 8, 9, 10, 31, rng.randint(-32, 31)])
        lambda_q23 = rng.choice([1, 0x7D70A4, (1 << 24) - 1, rng.randint(1, (1 << 24) - 1)])
        bits = rng.choice([20, 30, 40, 45])
        u, k = [], []
        for _ in range(16):
            word, total = lane_sums(rng, lanes, bits)
            term = extreme_pair(rng, 16)
            k_i = arith.sat(arith.rhu(total, 19), 24)
            u.append(term)
            k.append(k_i)
            rows.append(pack([(word, 192), (complex_word(term, 16), 32), (complex_word(k_i), 48)]))
        word, total = lane_sums(rng, lanes, 44)
        error_value = arith.sat(arith.rhu(total, 15), 24)
        qa = arith.quadratic_form(u, k)
        d, de = arith.denominator(qa, exponent, lambda_q23)
        lines.append(pack([(word, 192), (exponent, 8), (lambda_q23, 24), (complex_word(error_value), 48),
                           (d if qa >= 0 else 0, 52), (de, 8), (int(qa < 0), 4), (int(qa >= 0), 4), (0, 4)]))
    write_words(folder / "qform_rows.hex", rows, 272)
    write_words(folder / "qform_updates.hex", lines, 344)
    return updates


# ----------------------------------------------------------------------
# Reciprocal and gain
# ----------------------------------------------------------------------

# reciprocal_cases.hex (80 bits): D 52, DE 8, QA negative 4,
#   expected indefinite 4, expected PD 8, 4 zero
# reciprocal_terms.hex, 16 lines a case (96 bits): K_i 48, expected G_i 48
def reciprocal_vectors(folder, rng):
    cases = []
    for position in range(49):
        low, high = 1 << position, (1 << (position + 1)) - 1
        for d in (low, high, rng.randint(low, high)):
            cases.append((d, rng.randint(0, 18), 0))
    cases += [(0, 0, 0), (rng.randint(1, (1 << 48) - 1), 3, 1)]

    case_words, term_words = [], []
    for d, de, negative in cases:
        k = [extreme_pair(rng, 24) for _ in range(16)]
        indefinite = int(negative or d == 0)
        if indefinite:
            pd, gains = 0, [(0, 0)] * 16
        else:
            r, pd = arith.reciprocal(d, de)
            gains = [arith.gain(k_i, r) for k_i in k]
        case_words.append(pack([(d, 52), (de, 8), (negative, 4), (indefinite, 4), (pd, 8), (0, 4)]))
        term_words += [pack([(complex_word(k_i), 48), (complex_word(g_i), 48)]) for k_i, g_i in zip(k, gains)]
    write_words(folder / "reciprocal_cases.hex", case_words, 80)
    write_words(folder / "reciprocal_terms.hex", term_words, 96)
    return len(cases)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2))
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    arguments.folder.mkdir(parents=True, exist_ok=True)
    results = lane_vectors(arguments.folder, rng, groups=60)
    updates = qform_vectors(arguments.folder, rng, updates=40, lanes=arguments.lanes)
    cases = reciprocal_vectors(arguments.folder, rng)
    print(f"lane {results} results, quadratic form {updates} updates, reciprocal {cases} cases")


if __name__ == "__main__":
    main()
