# ----------------------------------------------------------------------
# test_update.py
# Hermitian P, renormalization and indefinite branch
# ----------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path[:0] = [str(ROOT), str(ROOT / "tests" / "cases")]

import pa_crosstalk as pa
from model import dpd_arith as arith
from model.dpd_arith import SAMPLES, TERMS

SHIFTS = (0, 2, 4)
CHAIN  = 3
LOWEST_LAMBDA = 0x400001


def config(forgetting=None, lambda_q23=None, **settings):
    if lambda_q23 is None:
        lambda_q23, inv_lambda = arith.lambda_registers(forgetting)
    else:
        inv_lambda = min(round((1 << 46) / lambda_q23), (1 << 24) - 1)
    return arith.Config(lambda_q23=lambda_q23, inv_lambda_q23=inv_lambda,
                        s1=SHIFTS[0], s3=SHIFTS[1], s5=SHIFTS[2], **settings)


def hermitian_faults(state):
    """Entries that break M_ij = conj(M_ji) or a zero diagonal Q."""
    faults = np.count_nonzero(state.m_i != state.m_i.T)
    faults += np.count_nonzero(state.m_q != -state.m_q.T)
    faults += np.count_nonzero(np.diagonal(state.m_q))
    return int(faults)


def run_pass(state, cfg, x, y, chain=CHAIN, check=None):
    u_i, u_q = pa.regressors(y, chain, SHIFTS)
    results = []
    for n in range(SAMPLES):
        result = arith.update(state, (u_i[n], u_q[n]), x[chain, n], cfg)
        results.append(result)
        if check is not None:
            check(state, result)
    return results


def no_saturation(result):
    return not any(result.saturations.values()) and not result.exp_sat


# ----------------------------------------------------------------------
# R1: exactly Hermitian P
# ----------------------------------------------------------------------


def test_hermitian_check_fails_on_bad_state():
    state = arith.init_state(arith.Config())
    assert hermitian_faults(state) == 0
    state.m_q[2, 5] = 1
    assert hermitian_faults(state) > 0
    state = arith.init_state(arith.Config())
    state.m_q[4, 4] = 1
    assert hermitian_faults(state) > 0


def test_hermitian_over_twenty_passes():
    """Twenty passes of one chain at lambda = 0.99 without restart."""
    rng = np.random.default_rng(1)
    inverse = pa.coefficients(rng)
    cfg = config(0.99)
    state = arith.init_state(cfg)
    faults = []

    def check(state, result):
        assert not result.indefinite
        assert no_saturation(result), result.saturations
        faults.append(hermitian_faults(state))

    for index in range(20):
        x, y = pa.capture_set(1000 + index, inverse, SHIFTS)
        run_pass(state, cfg, x, y, check=check)

    assert len(faults) == 20 * SAMPLES
    assert sum(faults) == 0
    assert 1 << 21 <= max(np.abs(state.m_i).max(), np.abs(state.m_q).max()) << max(state.shift, 0)


def test_unmirrored_rewrite_drifts():
    """Writing every entry by the upper rule loses the symmetry at once."""
    rng = np.random.default_rng(2)
    inverse = pa.coefficients(rng)
    cfg = config(0.99)
    state = arith.init_state(cfg)
    x, y = pa.capture_set(2000, inverse, SHIFTS)
    run_pass(state, cfg, x, y)

    u_i, u_q = pa.regressors(y, CHAIN, SHIFTS)
    u = list(zip(u_i[0].tolist(), u_q[0].tolist()))
    trial = state.copy()
    result = arith.update(trial, u, x[CHAIN, 0], cfg, trace=True)
    mr = arith.read_matrix(state.M, state.shift)
    plain = [[arith.rewrite_upper(mr[i][j], result.g[i], result.k[j], result.pd,
                                  cfg.inv_lambda_q23, diagonal=(i == j))
              for j in range(TERMS)] for i in range(TERMS)]
    mismatched = sum(1 for i in range(TERMS) for j in range(i)
                     if plain[i][j] != arith.conj(plain[j][i]))
    assert mismatched > 0
    assert hermitian_faults(trial) == 0


# ----------------------------------------------------------------------
# R2: muted chain and the lowest lambda
# ----------------------------------------------------------------------


def muted_capture(neighbours):
    """A capture set whose chain CHAIN has y = 0; x stays random."""
    rng = np.random.default_rng(3)
    inverse = pa.coefficients(rng)
    x, y = pa.capture_set(3000, inverse, SHIFTS)
    y[CHAIN] = 0
    if not neighbours:
        y[CHAIN - 1] = 0
        y[CHAIN + 1] = 0
    return x, y


@pytest.mark.parametrize("neighbours", [False, True])
def test_muted_chain_whole_pass(neighbours):
    cfg = config(0.98)
    state = arith.init_state(cfg)
    x, y = muted_capture(neighbours)
    exponents = []

    def check(state, result):
        assert no_saturation(result), result.saturations
        assert not result.indefinite
        assert result.mx < (1 << 23) - 1
        exponents.append(state.exponent)

    run_pass(state, cfg, x, y, check=check)
    rises = sum(1 for before, after in zip(exponents, exponents[1:]) if after == before + 1)
    assert exponents[-1] >= cfg.p0_exp + 7
    assert rises >= 7
    assert hermitian_faults(state) == 0
    if not neighbours:
        assert not state.w_i.any() and not state.w_q.any()
        assert not np.triu(state.m_i, 1).any()


def test_muted_chain_lowest_lambda():
    """At lambda just above 0.5 the exponent rises one step an update."""
    cfg = config(lambda_q23=LOWEST_LAMBDA)
    assert cfg.inv_lambda_q23 < 1 << 24
    state = arith.init_state(cfg)
    x, y = muted_capture(neighbours=False)
    u_i, u_q = pa.regressors(y, CHAIN, SHIFTS)

    headroom = arith.EXPONENT_MAX - cfg.p0_exp
    for n in range(headroom + 1):
        exponent = state.exponent
        result = arith.update(state, (u_i[n], u_q[n]), x[CHAIN, n], cfg)
        assert no_saturation(result), (n, result.saturations)
        assert result.mx < (1 << 23) - 1
        if n > 0:
            assert state.exponent == exponent + 1
            assert state.shift == -1
    assert state.exponent == arith.EXPONENT_MAX

    # No exponent is left, so the next update saturates it and holds E.
    result = arith.update(state, (u_i[n + 1], u_q[n + 1]), x[CHAIN, n + 1], cfg)
    assert result.exp_sat
    assert state.exponent == arith.EXPONENT_MAX
    assert state.shift == 0


def test_lowest_lambda_from_lowest_exponent():
    cfg = config(lambda_q23=LOWEST_LAMBDA, p0_exp=arith.EXPONENT_MIN)
    state = arith.init_state(cfg)
    x, y = muted_capture(neighbours=False)
    results = run_pass(state, cfg, x, y)
    first = next(n for n, result in enumerate(results) if result.exp_sat)
    assert first == arith.EXPONENT_MAX - arith.EXPONENT_MIN + 1
    assert all(no_saturation(result) for result in results[:first])


# ----------------------------------------------------------------------
# Right shift with odd imaginary parts
# ----------------------------------------------------------------------


def right_shift_state(cfg):
    """A definite Hermitian P at the top of its range with S = -1 pending."""
    state = arith.init_state(cfg)
    np.fill_diagonal(state.m_i, (1 << 22) + (1 << 20))
    pairs = [((0, 1), (1001, 3)), ((2, 5), (-7, -3)), ((3, 12), (20001, 3)),
             ((6, 15), (0, -3)), ((9, 10), (-5, 5))]
    for (i, j), value in pairs:
        state.set_entry(i, j, value)
        state.set_entry(j, i, arith.conj(value))
    state.shift = -1
    state.exponent = cfg.p0_exp + 1
    return state


def test_right_shift_reads_mirrors():
    cfg = config(0.98)
    state = right_shift_state(cfg)
    assert hermitian_faults(state) == 0
    mr = arith.read_matrix(state.M, state.shift)
    assert mr[0][1] == (501, 2)
    assert mr[1][0] == (501, -2)
    assert mr[5][2] == (-3, 1)
    assert mr[2][5] == (-3, -1)
    for i in range(TERMS):
        for j in range(TERMS):
            assert mr[i][j] == arith.conj(mr[j][i])
    assert arith.read_shift(state.entry(1, 0), -1) != arith.conj(mr[0][1])


def test_right_shift_stays_hermitian_over_passes():
    """Pauses in the signal make P grow, so right shifts recur."""
    rng = np.random.default_rng(4)
    inverse = pa.coefficients(rng)
    cfg = config(0.98)
    state = right_shift_state(cfg)
    shifts = []

    def check(state, result):
        assert not result.indefinite
        assert no_saturation(result), result.saturations
        assert hermitian_faults(state) == 0
        shifts.append(state.shift)

    for index in range(4):
        x, y = pa.capture_set(4000 + index, inverse, SHIFTS, muted=slice(128, 256))
        run_pass(state, cfg, x, y, check=check)
    assert shifts.count(-1) >= 8
    assert any(shift > 0 for shift in shifts)


# ----------------------------------------------------------------------
# Indefinite branch
# ----------------------------------------------------------------------


def test_negative_quadratic_form_reinitializes():
    cfg = arith.Config(p0_mant=0x1F0000, p0_exp=-3)
    state = arith.init_state(cfg)
    np.fill_diagonal(state.m_i, -(1 << 21))
    state.m_i[0, 1] = state.m_i[1, 0] = 12345
    state.exponent = 4
    state.shift = 1
    state.w_i[:] = np.arange(TERMS) * 1000
    state.w_q[:] = -np.arange(TERMS) * 777
    held_i, held_q = state.w_i.copy(), state.w_q.copy()
    u = [(1000 + 10 * j, -500 + 3 * j) for j in range(TERMS)]

    result = arith.update(state, u, (100, 200), cfg)
    assert result.qa < 0
    assert result.indefinite
    assert np.array_equal(state.w_i, held_i) and np.array_equal(state.w_q, held_q)
    expected = arith.init_state(cfg)
    assert np.array_equal(state.m_i, expected.m_i)
    assert np.array_equal(state.m_q, expected.m_q)
    assert state.exponent == -3 and state.shift == 0

    check = arith.init_state(cfg)
    np.fill_diagonal(check.m_i, -(1 << 21))
    check.m_i[0, 1] = check.m_i[1, 0] = 12345
    check.exponent, check.shift = 4, 1
    assert arith.update_reference(check, u, (100, 200), cfg).indefinite
    assert np.array_equal(check.m_i, expected.m_i)


def test_zero_denominator_reinitializes():
    cfg = arith.Config(lambda_q23=(1 << 21) - 1)
    state = arith.init_state(cfg)
    state.exponent = arith.EXPONENT_MAX
    result = arith.update(state, [(0, 0)] * TERMS, (5, 5), cfg)
    assert result.qa == 0 and result.d == 0
    assert result.indefinite
    assert state.exponent == cfg.p0_exp

    cfg = arith.Config(lambda_q23=1 << 21)
    state = arith.init_state(cfg)
    state.exponent = arith.EXPONENT_MAX
    result = arith.update(state, [(0, 0)] * TERMS, (5, 5), cfg)
    assert result.d == 1
    assert not result.indefinite
