# ----------------------------------------------------------------------
# test_arith.py
# Operators, basis terms, reciprocal and update steps
# ----------------------------------------------------------------------

import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import dpd_arith as arith
from model.dpd_arith import TERMS

# ----------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------


@pytest.mark.parametrize("value, bits, expected", [
    (3, 1, 2), (-3, 1, -1), (1, 1, 1), (-1, 1, 0),
    (5, 2, 1), (6, 2, 2), (-6, 2, -1), (-5, 2, -1), (-2, 2, 0), (-7, 2, -2),
    (7, 0, 7), (-7, 0, -7), ((1 << 40) - 1, 19, 1 << 21), (-(1 << 18), 19, 0),
])
def test_rhu(value, bits, expected):
    assert arith.rhu(value, bits) == expected


def test_rhu_is_not_odd_on_ties():
    for bits in range(1, 8):
        tie = 3 << (bits - 1)
        assert arith.rhu(tie, bits) == 2
        assert arith.rhu(-tie, bits) == -1
        assert arith.rhu(-tie, bits) != -arith.rhu(tie, bits)


def test_rhu_rejects_negative_count():
    with pytest.raises(ValueError):
        arith.rhu(5, -1)


def test_scale():
    assert arith.scale(-3, 1) == -1
    assert arith.scale(-3, 0) == -3
    assert arith.scale(-3, -4) == -48
    assert arith.scale((5, -5), 1) == (3, -2)


def test_saturations():
    assert arith.sat(1 << 23, 24) == (1 << 23) - 1
    assert arith.sat(-(1 << 23) - 5, 24) == -(1 << 23)
    assert arith.ssat(-(1 << 23), 24) == -(1 << 23) + 1
    assert arith.ssat((1 << 30, -(1 << 30)), 24) == ((1 << 23) - 1, -(1 << 23) + 1)
    assert arith.usat(-1, 24) == 0
    assert arith.usat(1 << 24, 24) == (1 << 24) - 1
    assert arith.usat(1 << 23, 24) == 1 << 23


def test_complex_operators():
    assert arith.conj((3, -(1 << 23))) == (3, 1 << 23)
    assert arith.cmul((1, 2), (3, 4)) == (-5, 10)
    assert arith.cmul((0, 1), (0, 1)) == (-1, 0)
    assert arith.mag((-7, 5)) == 7
    assert arith.mag((2, -9)) == 9


def test_lead():
    assert arith.lead(1) == 0
    assert arith.lead(2) == 1
    assert arith.lead(3) == 1
    assert arith.lead((1 << 48) + 1) == 48
    with pytest.raises(ValueError):
        arith.lead(0)


# ----------------------------------------------------------------------
# Basis terms and regressor
# ----------------------------------------------------------------------


def test_basis_terms_half_scale():
    half = (1 << 14, 0)
    b1, b3, b5, bc1, bc3 = arith.basis_terms(half, (100, -100), 0, 0, 0)
    assert b1 == half
    assert b3 == (1 << 12, 0)
    assert b5 == (1 << 10, 0)
    assert bc1 == (100, -100)
    assert bc3 == (25, -25)


def test_basis_terms_shifts_and_saturation():
    full = (-32768, 32767)
    b1, b3, b5, bc1, bc3 = arith.basis_terms(full, (65534, -65536), 1, 7, 7)
    assert b1 == (-32768, 32767)
    assert b3 == (-32768, 32767)
    assert b5 == (-32768, 32767)
    assert bc1 == (32767, -32768)
    assert bc3 == (32767, -32768)

    y = (1000, -2000)
    mag2 = arith.rhu(1000 ** 2 + 2000 ** 2, 15)
    _, b3, _, _, _ = arith.basis_terms(y, (0, 0), 0, 3, 0)
    assert b3 == (arith.rhu(1000 * mag2, 12), arith.rhu(-2000 * mag2, 12))


def test_regressor_order_and_history():
    y_chains = [[(0, 0)] * 8 for _ in range(8)]
    y_chains[2] = [(100 * (n + 1), 0) for n in range(8)]
    y_chains[4] = [(0, 7 * (n + 1)) for n in range(8)]
    u = arith.chain_regressors(y_chains, 3, 0, 0, 0)

    assert u[0][12] == (100, 7)
    assert u[0][13] == (0, 0)
    assert u[5][12] == (600, 42)
    assert u[5][13] == (500, 35)
    assert all(term == (0, 0) for term in u[5][:12])
    assert u[5][14] == (0, 0)

    own = arith.chain_regressors(y_chains, 2, 0, 0, 0)
    assert own[0][0:4] == [(100, 0), (0, 0), (0, 0), (0, 0)]
    assert own[2][0:4] == [(300, 0), (200, 0), (100, 0), (0, 0)]
    assert own[6][0:4] == [(700, 0), (600, 0), (500, 0), (400, 0)]


def test_group_ends():
    y_chains = [[(1000 * (chain + 1), 0)] for chain in range(8)]
    assert arith.chain_regressors(y_chains, 0, 0, 0, 0)[0][12] == (2000, 0)
    assert arith.chain_regressors(y_chains, 7, 0, 0, 0)[0][12] == (7000, 0)
    assert arith.chain_regressors(y_chains, 4, 0, 0, 0)[0][12] == (10000, 0)


def test_regressor_array_matches_scalar():
    rng = random.Random(11)
    samples = 40
    y_chains = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                 for _ in range(samples)] for _ in range(8)]
    for chain in range(8):
        shifts = (rng.randint(0, 7), rng.randint(0, 7), rng.randint(0, 7))
        expected = arith.chain_regressors(y_chains, chain, *shifts)
        cross = [arith.crosstalk(y_chains[chain - 1][n] if chain > 0 else None,
                                 y_chains[chain + 1][n] if chain < 7 else None)
                 for n in range(samples)]
        u_i, u_q = arith.regressor_array(
            [y[0] for y in y_chains[chain]], [y[1] for y in y_chains[chain]],
            [c[0] for c in cross], [c[1] for c in cross], *shifts)
        for n in range(samples):
            assert list(zip(u_i[n].tolist(), u_q[n].tolist())) == expected[n]


# ----------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------


def test_seed_table():
    assert len(arith.SEED_TABLE) == 64
    assert arith.SEED_TABLE[0] == 1016
    assert arith.SEED_TABLE[63] == 514
    assert all(value < 1 << 11 for value in arith.SEED_TABLE)
    assert list(arith.SEED_TABLE) == sorted(arith.SEED_TABLE, reverse=True)


def _reciprocal_mantissa(xm):
    """Section 5 on an int64 array of XM in [2^23, 2^24)."""
    table = np.array(arith.SEED_TABLE, dtype=np.int64)
    y0 = table[(xm >> 17) & 0x3F]
    y1 = (y0 * ((1 << 34) - xm * y0) + (1 << 19)) >> 20
    a2 = ((1 << 47) - xm * y1 + (1 << 22)) >> 23
    return np.clip((y1 * a2 + (1 << 22)) >> 23, 0, (1 << 24) - 1)


def _relative_error_ok(r, d):
    position = arith.lead(d)
    return abs(r * d - (1 << (23 + position))) << 21 < 1 << (23 + position)


def test_reciprocal_matches_array_form():
    rng = random.Random(5)
    values = [rng.randrange(1 << 23, 1 << 24) for _ in range(2000)]
    values += [1 << 23, (1 << 24) - 1]
    array = _reciprocal_mantissa(np.array(values, dtype=np.int64))
    for d, r in zip(values, array.tolist()):
        assert arith.reciprocal(d) == (r, 23)


def test_reciprocal_accuracy_every_mantissa():
    """Relative error below 2^-21 for every XM, so for every D up to 24 bits."""
    for start in range(1 << 23, 1 << 24, 1 << 21):
        xm = np.arange(start, start + (1 << 21), dtype=np.int64)
        r = _reciprocal_mantissa(xm)
        error = np.abs(r * xm - (1 << 46))
        assert int(error.max()) < 1 << 25
        assert int(r.min()) >= 1 << 22
        assert int(r.max()) <= 1 << 23


def test_reciprocal_accuracy_wide_denominators():
    rng = random.Random(6)
    values = [1, 2, 3, 5, (1 << 48) - 1, 1 << 48, (1 << 49) - 1]
    values += [rng.randrange(1, 1 << 49) for _ in range(20000)]
    values += [rng.randrange(1 << 24, 1 << 49) | 1 for _ in range(20000)]
    for d in values:
        r, pd = arith.reciprocal(d, 3)
        assert pd == arith.lead(d) + 3
        assert _relative_error_ok(r, d), d


def test_accuracy_check_fails_on_bad_value():
    d = 3 << 30
    r, _ = arith.reciprocal(d)
    assert _relative_error_ok(r, d)
    assert not _relative_error_ok(r + 8, d)


# ----------------------------------------------------------------------
# Update steps
# ----------------------------------------------------------------------


def test_read_shift():
    assert arith.read_shift((3, -3), -1) == (2, -1)
    assert arith.read_shift((3, -3), 2) == (12, -12)
    assert arith.read_shift((3, -3), 0) == (3, -3)
    with pytest.raises(ValueError):
        arith.read_shift(3, -2)


def test_read_entry_mirrors_upper():
    upper = (101, 3)
    lower = arith.conj(upper)
    shifted_upper = arith.read_entry(upper, -1, True)
    shifted_lower = arith.read_entry(lower, -1, False)
    assert shifted_upper == (51, 2)
    assert shifted_lower == (51, -2)
    assert arith.read_shift(lower, -1) == (51, -1)


@pytest.mark.parametrize("exponent, qa, expected", [
    (9, 1000, (1000 + 0x7D70A4, 0)),
    (0, 1000, (1000 + (0x7D70A4 << 9), 0)),
    (-14, 1000, (1000 + (0x7D70A4 << 23), 0)),
    (-15, 1001, (arith.rhu(1001, 1) + (0x7D70A4 << 23), 1)),
    (-32, 12345, (arith.rhu(12345, 18) + (0x7D70A4 << 23), 18)),
    (10, 1000, (1000 + arith.rhu(0x7D70A4, 1), 0)),
    (31, -5, (-5 + arith.rhu(0x7D70A4, 22), 0)),
])
def test_denominator(exponent, qa, expected):
    assert arith.denominator(qa, exponent, 0x7D70A4) == expected


def test_indefinite_condition():
    assert arith.is_indefinite(-1, 100)
    assert arith.is_indefinite(0, 0)
    assert not arith.is_indefinite(0, 1)


@pytest.mark.parametrize("mx, exponent, expected", [
    (1 << 22, 5, (-1, 6, False)),
    ((1 << 23) - 1, 31, (0, 31, True)),
    ((1 << 22) - 1, 5, (0, 5, False)),
    (1 << 21, 5, (0, 5, False)),
    ((1 << 21) - 1, 5, (1, 4, False)),
    (1, 5, (21, -16, False)),
    (0, 5, (0, 5, False)),
    (1 << 15, -30, (2, -32, True)),
    (1 << 15, -32, (0, -32, True)),
    (1 << 15, -26, (6, -32, False)),
])
def test_renormalize(mx, exponent, expected):
    assert arith.renormalize(mx, exponent) == expected


def test_rewrite_entries_are_mirrors():
    rng = random.Random(8)
    for _ in range(500):
        mr = (rng.randint(-(1 << 22), 1 << 22), rng.randint(-(1 << 22), 1 << 22))
        g_i = (rng.randint(-(1 << 23), 1 << 23), rng.randint(-(1 << 23), 1 << 23))
        g_j = (rng.randint(-(1 << 23), 1 << 23), rng.randint(-(1 << 23), 1 << 23))
        k_i = (rng.randint(-(1 << 23), 1 << 23), rng.randint(-(1 << 23), 1 << 23))
        k_j = (rng.randint(-(1 << 23), 1 << 23), rng.randint(-(1 << 23), 1 << 23))
        pd = rng.randint(0, 60)
        inv_lambda = rng.randint(1 << 23, (1 << 24) - 1)
        upper = arith.rewrite_upper(mr, g_i, k_j, pd, inv_lambda)
        lower = arith.rewrite_lower(arith.conj(mr), g_i, k_j, pd, inv_lambda)
        assert lower == arith.conj(upper)
        assert abs(upper[0]) < 1 << 23 and abs(upper[1]) < 1 << 23


def test_gain_error_and_coefficient_steps():
    assert arith.gain((1 << 20, -(1 << 20)), 1 << 23) == (1 << 20, -(1 << 20))
    assert arith.gain(((1 << 23) - 1, 0), (1 << 24) - 1) == ((1 << 23) - 1, 0)

    u = [(1 << 14, 0)] + [(0, 0)] * 15
    w = [(0, -(1 << 20))] + [(0, 0)] * 15
    x = (0, 1 << 14)
    assert arith.error(x, w, u) == (0, 0)
    assert arith.error(x, [(0, 0)] * 16, u) == (0, 1 << 19)

    assert arith.coefficient_update((5, 5), (1 << 10, 0), (1 << 10, 1 << 10), 15) == \
        (5 + (1 << 20), 5 - (1 << 20))
    assert arith.coefficient_update(((1 << 23) - 10, 0), (1 << 20, 0), (1 << 20, 0), 15) == \
        ((1 << 23) - 1, 0)
    assert arith.coefficient_step((1, 0), (1, 0), 3) == (1 << 12, 0)


# ----------------------------------------------------------------------
# Whole update against the step functions
# ----------------------------------------------------------------------


def _random_state(rng, kind):
    state = arith.ChainState()
    if kind == "definite":
        size = 1 << rng.randint(12, 21)
        a = np.array([[complex(rng.randint(-size, size), rng.randint(-size, size))
                       for _ in range(TERMS)] for _ in range(TERMS)])
        p = (a[:, None, :] * a.conj()[None, :, :]).sum(axis=2)
        p *= (rng.randint(1 << 20, (1 << 22) - 1)) / np.abs(p).max()
        state.m_i = np.round(p.real).astype(np.int64)
        state.m_q = np.round(p.imag).astype(np.int64)
        np.fill_diagonal(state.m_q, 0)
        state.m_q = np.triu(state.m_q, 1) - np.triu(state.m_q, 1).T
        state.m_i = np.triu(state.m_i) + np.triu(state.m_i, 1).T
    else:
        limit = (1 << 23) - 1
        state.m_i = np.array([[rng.randint(-limit, limit) for _ in range(TERMS)]
                              for _ in range(TERMS)], dtype=np.int64)
        state.m_q = np.array([[rng.randint(-limit, limit) for _ in range(TERMS)]
                              for _ in range(TERMS)], dtype=np.int64)
    state.shift = rng.choice([-1, 0, 0, 1, 2])
    if state.shift > 0:
        state.m_i >>= state.shift + 1
        state.m_q >>= state.shift + 1
    state.exponent = rng.choice([-32, -20, -14, -15, 0, 8, 9, 10, 20, 31])
    limit = (1 << 23) - 1
    state.w_i = np.array([rng.randint(-limit - 1, limit) for _ in range(TERMS)], dtype=np.int64)
    state.w_q = np.array([rng.randint(-limit - 1, limit) for _ in range(TERMS)], dtype=np.int64)
    return state


@pytest.mark.parametrize("kind", ["definite", "random"])
def test_update_matches_reference(kind):
    rng = random.Random(21 if kind == "definite" else 22)
    for _ in range(60):
        state = _random_state(rng, kind)
        amplitude = rng.choice([1 << 15, 1 << 12, 1 << 8])
        u = [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
             for _ in range(TERMS)]
        x = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        cfg = arith.Config(
            lambda_q23=rng.randint(1 << 22, (1 << 23) - 1),
            inv_lambda_q23=rng.randint(1 << 23, (1 << 24) - 1),
            p0_mant=rng.randint(1, (1 << 23) - 1),
            p0_exp=rng.randint(-32, 31),
        )
        fast = state.copy()
        exact = state.copy()
        fast_result = arith.update(fast, u, x, cfg, trace=True)
        exact_result = arith.update_reference(exact, u, x, cfg)
        assert fast.same_as(exact)
        for name in ("indefinite", "exp_sat", "saturations", "qa", "d", "de",
                     "r", "pd", "mx", "ev"):
            assert getattr(fast_result, name) == getattr(exact_result, name), name
        if not fast_result.indefinite:
            assert fast_result.k == exact_result.k
            assert fast_result.g == exact_result.g


def test_update_saturates_in_both_forms():
    rng = random.Random(23)
    limit = (1 << 23) - 1
    seen = {}
    for _ in range(40):
        state = arith.ChainState()
        state.m_i = np.array([[rng.randint(limit // 2, limit) for _ in range(TERMS)]
                              for _ in range(TERMS)], dtype=np.int64)
        state.m_q = np.array([[-rng.randint(limit // 2, limit) for _ in range(TERMS)]
                              for _ in range(TERMS)], dtype=np.int64)
        state.exponent = rng.choice([31, 9, -32])
        u = [(32767, -32767 + rng.randint(0, 99)) for _ in range(TERMS)]
        cfg = arith.Config(lambda_q23=1, inv_lambda_q23=(1 << 24) - 1)
        fast = state.copy()
        exact = state.copy()
        fast_result = arith.update(fast, u, (32767, -32768), cfg)
        exact_result = arith.update_reference(exact, u, (32767, -32768), cfg)
        assert fast.same_as(exact)
        assert fast_result.saturations == exact_result.saturations
        for key, count in fast_result.saturations.items():
            seen[key] = seen.get(key, 0) + count
    assert seen["k"] > 0 and seen["m"] > 0, seen
