# ----------------------------------------------------------------------
# dpd_arith.py
# Fixed-point operators and RLS update steps
# ----------------------------------------------------------------------

# Complex values are (I, Q) tuples of Python integers.

from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------

TERMS        = 16
SAMPLES      = 256
CHAINS       = 8
MEMORY_DEPTH = 4

SAMPLE_BITS      = 16
BASIS_BITS       = 16
MANTISSA_BITS    = 24
K_BITS           = 24
GAIN_BITS        = 24
ERROR_BITS       = 24
COEFFICIENT_BITS = 24
STEP_BITS        = 26
RECIPROCAL_BITS  = 24

EXPONENT_MIN = -32
EXPONENT_MAX = 31

# ----------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------


def rhu(value, bits):
    """Round half up: floor((v + 2^(n-1)) / 2^n), or v for n = 0."""
    if isinstance(value, tuple):
        return (rhu(value[0], bits), rhu(value[1], bits))
    if bits < 0:
        raise ValueError(f"rhu by a negative count {bits}")
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def scale(value, shift):
    """rhu(v, s) for s > 0, v for s = 0, v * 2^-s for s < 0."""
    if isinstance(value, tuple):
        return (scale(value[0], shift), scale(value[1], shift))
    if shift > 0:
        return rhu(value, shift)
    return value << -shift


def sat(value, bits):
    """Clamp to [-2^(N-1), 2^(N-1) - 1]."""
    if isinstance(value, tuple):
        return (sat(value[0], bits), sat(value[1], bits))
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def ssat(value, bits):
    """Symmetric clamp to [-(2^(N-1) - 1), 2^(N-1) - 1]."""
    if isinstance(value, tuple):
        return (ssat(value[0], bits), ssat(value[1], bits))
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, value))


def usat(value, bits):
    """Clamp to [0, 2^N - 1]."""
    if isinstance(value, tuple):
        return (usat(value[0], bits), usat(value[1], bits))
    return max(0, min((1 << bits) - 1, value))


def conj(a):
    return (a[0], -a[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def rmul(a, real):
    """Complex value times a real one."""
    return (a[0] * real, a[1] * real)


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def mag(a):
    return max(abs(a[0]), abs(a[1]))


def lead(value):
    """Position of the most significant one of a positive value."""
    if value <= 0:
        raise ValueError(f"lead of a value that is not positive: {value}")
    return value.bit_length() - 1


def to_signed(value, bits):
    """Read a field of an unsigned word as two's complement."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------


@dataclass
class Config:
    """Active register values that the arithmetic uses."""
    lambda_q23:     int = 0x7D70A4
    inv_lambda_q23: int = 0x829CBC
    p0_mant:        int = 0x200000
    p0_exp:         int = 8
    s1:             int = 0
    s3:             int = 0
    s5:             int = 0


def lambda_registers(forgetting):
    """LAMBDA and INV_LAMBDA for a forgetting factor, rounded to Q1.23."""
    lambda_q23 = round(forgetting * (1 << 23))
    inv_lambda_q23 = min(round((1 << 46) / lambda_q23), (1 << 24) - 1)
    return lambda_q23, inv_lambda_q23


# ----------------------------------------------------------------------
# Basis terms and regressor
# ----------------------------------------------------------------------


def crosstalk(left, right):
    """C of a chain from its neighbours' Y; None marks a group end."""
    total = (0, 0)
    for neighbour in (left, right):
        if neighbour is not None:
            total = cadd(total, neighbour)
    return total


def basis_terms(y, c, s1, s3, s5):
    """B1, B3, B5, BC1, BC3 of one sample."""
    mag2 = rhu(y[0] * y[0] + y[1] * y[1], 15)
    mag4 = rhu(mag2 * mag2, 15)
    b1 = sat(rmul(y, 1 << s1), BASIS_BITS)
    b3 = sat(rhu(rmul(y, mag2), 15 - s3), BASIS_BITS)
    b5 = sat(rhu(rmul(y, mag4), 15 - s5), BASIS_BITS)
    bc1 = sat(rmul(c, 1 << s1), BASIS_BITS)
    bc3 = sat(rhu(rmul(c, mag2), 15 - s3), BASIS_BITS)
    return b1, b3, b5, bc1, bc3


def regressor(terms, n):
    """u(n) from the per-sample basis terms of one chain."""
    zero = (0, 0)
    own = [[terms[n - m][order] if n - m >= 0 else zero
            for m in range(MEMORY_DEPTH)] for order in range(3)]
    cross = [[terms[n - m][order] if n - m >= 0 else zero
              for m in range(2)] for order in (3, 4)]
    return own[0] + own[1] + own[2] + cross[0] + cross[1]


def chain_regressors(y_chains, chain, s1, s3, s5):
    """Every u(n) of one chain; y_chains[ch][n] is the feedback of chain ch."""
    left = y_chains[chain - 1] if chain > 0 else None
    right = y_chains[chain + 1] if chain < CHAINS - 1 else None
    own = y_chains[chain]
    terms = []
    for n, y in enumerate(own):
        c = crosstalk(left[n] if left is not None else None,
                      right[n] if right is not None else None)
        terms.append(basis_terms(y, c, s1, s3, s5))
    return [regressor(terms, n) for n in range(len(own))]


def _shift_left_sat(values, shift, bits):
    return np.clip(values << shift, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def _rhu_sat(values, count, bits):
    rounded = (values + (1 << (count - 1))) >> count
    return np.clip(rounded, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def regressor_array(y_i, y_q, c_i, c_q, s1, s3, s5):
    """Every u(n) of one chain as int64 arrays (samples x 16) for I and Q."""
    y_i = np.asarray(y_i, dtype=np.int64)
    y_q = np.asarray(y_q, dtype=np.int64)
    c_i = np.asarray(c_i, dtype=np.int64)
    c_q = np.asarray(c_q, dtype=np.int64)
    mag2 = (y_i * y_i + y_q * y_q + (1 << 14)) >> 15
    mag4 = (mag2 * mag2 + (1 << 14)) >> 15

    orders = [
        (_shift_left_sat(y_i, s1, BASIS_BITS), _shift_left_sat(y_q, s1, BASIS_BITS)),
        (_rhu_sat(y_i * mag2, 15 - s3, BASIS_BITS), _rhu_sat(y_q * mag2, 15 - s3, BASIS_BITS)),
        (_rhu_sat(y_i * mag4, 15 - s5, BASIS_BITS), _rhu_sat(y_q * mag4, 15 - s5, BASIS_BITS)),
        (_shift_left_sat(c_i, s1, BASIS_BITS), _shift_left_sat(c_q, s1, BASIS_BITS)),
        (_rhu_sat(c_i * mag2, 15 - s3, BASIS_BITS), _rhu_sat(c_q * mag2, 15 - s3, BASIS_BITS)),
    ]
    depths = (MEMORY_DEPTH, MEMORY_DEPTH, MEMORY_DEPTH, 2, 2)

    samples = len(y_i)
    u_i = np.zeros((samples, TERMS), dtype=np.int64)
    u_q = np.zeros((samples, TERMS), dtype=np.int64)
    column = 0
    for (term_i, term_q), depth in zip(orders, depths):
        for delay in range(depth):
            u_i[delay:, column] = term_i[:samples - delay]
            u_q[delay:, column] = term_q[:samples - delay]
            column += 1
    return u_i, u_q


# ----------------------------------------------------------------------
# Chain state
# ----------------------------------------------------------------------


@dataclass
class ChainState:
    """P mantissas M, exponent E, pending shift S and coefficients W."""
    m_i:      np.ndarray = field(default_factory=lambda: np.zeros((TERMS, TERMS), np.int64))
    m_q:      np.ndarray = field(default_factory=lambda: np.zeros((TERMS, TERMS), np.int64))
    exponent: int = 0
    shift:    int = 0
    w_i:      np.ndarray = field(default_factory=lambda: np.zeros(TERMS, np.int64))
    w_q:      np.ndarray = field(default_factory=lambda: np.zeros(TERMS, np.int64))

    def entry(self, i, j):
        return (int(self.m_i[i, j]), int(self.m_q[i, j]))

    def set_entry(self, i, j, value):
        self.m_i[i, j] = value[0]
        self.m_q[i, j] = value[1]

    def coefficient(self, j):
        return (int(self.w_i[j]), int(self.w_q[j]))

    @property
    def M(self):
        return [[self.entry(i, j) for j in range(TERMS)] for i in range(TERMS)]

    @property
    def W(self):
        return [self.coefficient(j) for j in range(TERMS)]

    @property
    def E(self):
        return self.exponent

    @property
    def S(self):
        return self.shift

    def copy(self):
        return ChainState(self.m_i.copy(), self.m_q.copy(), self.exponent,
                          self.shift, self.w_i.copy(), self.w_q.copy())

    def same_as(self, other):
        return (np.array_equal(self.m_i, other.m_i)
                and np.array_equal(self.m_q, other.m_q)
                and np.array_equal(self.w_i, other.w_i)
                and np.array_equal(self.w_q, other.w_q)
                and self.exponent == other.exponent
                and self.shift == other.shift)


def init_state(cfg):
    state = ChainState()
    reset_p(state, cfg)
    return state


def reset_p(state, cfg):
    """M = P0_MANT * I, E = P0_EXP, S = 0; W is left alone."""
    state.m_i[:] = 0
    state.m_q[:] = 0
    np.fill_diagonal(state.m_i, cfg.p0_mant)
    state.exponent = cfg.p0_exp
    state.shift = 0


# ----------------------------------------------------------------------
# Update steps
# ----------------------------------------------------------------------


def read_shift(value, shift):
    """The pending shift of step 1 on one integer or complex value."""
    if isinstance(value, tuple):
        return (read_shift(value[0], shift), read_shift(value[1], shift))
    if shift > 0:
        return value << shift
    if shift == 0:
        return value
    if shift == -1:
        return rhu(value, 1)
    raise ValueError(f"pending shift {shift} outside -1 to 21")


def read_entry(m, shift, upper):
    """MR_ij; a lower entry is shifted as the conjugate, its mirror's bits."""
    if upper:
        return read_shift(m, shift)
    return conj(read_shift(conj(m), shift))


def read_matrix(M, shift):
    return [[read_entry(M[i][j], shift, j >= i) for j in range(TERMS)]
            for i in range(TERMS)]


def pass_a_row(mr_row, u):
    """K_i from row i of MR and u."""
    accumulator = (0, 0)
    for mr, term in zip(mr_row, u):
        accumulator = cadd(accumulator, cmul(mr, term))
    return sat(rhu(accumulator, 19), K_BITS)


def quadratic_form(u, k):
    return sum(term[0] * gain_term[0] + term[1] * gain_term[1]
               for term, gain_term in zip(u, k))


def denominator(qa, exponent, lambda_q23):
    """D and DE of step 4."""
    sh = 9 - exponent
    if sh > 23:
        de = sh - 23
        return rhu(qa, de) + (lambda_q23 << 23), de
    if sh >= 0:
        return qa + (lambda_q23 << sh), 0
    return qa + rhu(lambda_q23, -sh), 0


def is_indefinite(qa, d):
    return qa < 0 or d == 0


SEED_TABLE = tuple(((1 << 18) + 129 + 2 * i) // (2 * (129 + 2 * i))
                   for i in range(64))


def reciprocal(d, de=0):
    """R (Q1.23 mantissa of 2^lead(D) / D) and PD = lead(D) + DE."""
    position = lead(d)
    if position <= 23:
        xm = d << (23 - position)
    else:
        xm = d >> (position - 23)
    y0 = SEED_TABLE[(xm >> 17) & 0x3F]
    t1 = xm * y0
    y1 = rhu(y0 * ((1 << 34) - t1), 20)
    t2 = xm * y1
    a2 = rhu((1 << 47) - t2, 23)
    r = usat(rhu(y1 * a2, 23), RECIPROCAL_BITS)
    return r, position + de


def gain(k_i, r):
    return sat(rhu(rmul(k_i, r), 23), GAIN_BITS)


def error(x, w, u):
    """EV from the target X, the coefficients before the update and u."""
    accumulator = (x[0] << 20, x[1] << 20)
    for coefficient, term in zip(w, u):
        accumulator = csub(accumulator, cmul(conj(coefficient), term))
    return sat(rhu(accumulator, 15), ERROR_BITS)


def coefficient_step(g_j, ev, pd):
    return sat(scale(cmul(g_j, conj(ev)), pd - 15), STEP_BITS)


def coefficient_update(w_j, g_j, ev, pd):
    return sat(cadd(w_j, coefficient_step(g_j, ev, pd)), COEFFICIENT_BITS)


def rewrite_upper(mr_ij, g_i, k_j, pd, inv_lambda_q23, diagonal=False):
    """New M_ij for j >= i; the diagonal's imaginary part is written as 0."""
    t = sat(scale(cmul(g_i, conj(k_j)), pd - 19), STEP_BITS)
    v = ssat(rhu(rmul(csub(mr_ij, t), inv_lambda_q23), 23), MANTISSA_BITS)
    if diagonal:
        v = (v[0], 0)
    return v


def rewrite_lower(mr_ij, g_j, k_i, pd, inv_lambda_q23):
    """New M_ij for j < i: the mirror's arithmetic, conjugated."""
    t = sat(scale(cmul(g_j, conj(k_i)), pd - 19), STEP_BITS)
    v = ssat(rhu(rmul(csub(conj(mr_ij), t), inv_lambda_q23), 23), MANTISSA_BITS)
    return conj(v)


def rewrite_entry(i, j, mr_ij, g, k, pd, inv_lambda_q23):
    if j >= i:
        return rewrite_upper(mr_ij, g[i], k[j], pd, inv_lambda_q23, diagonal=(i == j))
    return rewrite_lower(mr_ij, g[j], k[i], pd, inv_lambda_q23)


def renormalize(mx, exponent):
    """Next pending shift S, exponent E and the EXP_SAT flag from MX."""
    if mx >= 1 << 22:
        if exponent + 1 > EXPONENT_MAX:
            return 0, exponent, True
        return -1, exponent + 1, False
    if mx == 0:
        return 0, exponent, False
    count = 21 - lead(mx)
    if exponent - count < EXPONENT_MIN:
        count = exponent - EXPONENT_MIN
        return count, EXPONENT_MIN, True
    return count, exponent - count, False


# ----------------------------------------------------------------------
# Whole update
# ----------------------------------------------------------------------


@dataclass
class UpdateResult:
    """Flags, saturation counts and the scalar intermediates of one update."""
    indefinite:  bool = False
    exp_sat:     bool = False
    saturations: dict = field(default_factory=dict)
    qa:          int = 0
    d:           int = 0
    de:          int = 0
    r:           int = 0
    pd:          int = 0
    mx:          int = 0
    k:           list = None
    g:           list = None
    ev:          tuple = None


def _finish(state, result, mx):
    result.mx = mx
    shift, exponent, exp_sat = renormalize(mx, state.exponent)
    state.shift = shift
    state.exponent = exponent
    result.exp_sat = exp_sat


def update_reference(state, u, x, cfg):
    """One update by the scalar step functions, in exact integers."""
    u = [(int(term[0]), int(term[1])) for term in u]
    x = (int(x[0]), int(x[1]))
    result = UpdateResult()
    counts = dict.fromkeys(("k", "g", "ev", "dw", "w", "t", "m"), 0)

    M = state.M
    W = state.W
    mr = read_matrix(M, state.shift)

    k = []
    for i in range(TERMS):
        accumulator = (0, 0)
        for j in range(TERMS):
            accumulator = cadd(accumulator, cmul(mr[i][j], u[j]))
        counts["k"] += _count_clipped(rhu(accumulator, 19), K_BITS)
        k.append(pass_a_row(mr[i], u))
    qa = quadratic_form(u, k)
    d, de = denominator(qa, state.exponent, cfg.lambda_q23)
    result.k, result.qa, result.d, result.de = k, qa, d, de

    unrounded_error = (x[0] << 20, x[1] << 20)
    for coefficient, term in zip(W, u):
        unrounded_error = csub(unrounded_error, cmul(conj(coefficient), term))
    counts["ev"] += _count_clipped(rhu(unrounded_error, 15), ERROR_BITS)
    ev = error(x, W, u)
    result.ev = ev

    if is_indefinite(qa, d):
        result.indefinite = True
        result.saturations = counts
        reset_p(state, cfg)
        return result

    r, pd = reciprocal(d, de)
    result.r, result.pd = r, pd
    g = []
    for k_i in k:
        counts["g"] += _count_clipped(rhu(rmul(k_i, r), 23), GAIN_BITS)
        g.append(gain(k_i, r))
    result.g = g

    for j in range(TERMS):
        step = scale(cmul(g[j], conj(ev)), pd - 15)
        counts["dw"] += _count_clipped(step, STEP_BITS)
        counts["w"] += _count_clipped(cadd(W[j], sat(step, STEP_BITS)), COEFFICIENT_BITS)
        value = coefficient_update(W[j], g[j], ev, pd)
        state.w_i[j], state.w_q[j] = value

    mx = 0
    for i in range(TERMS):
        for j in range(TERMS):
            if j >= i:
                product = scale(cmul(g[i], conj(k[j])), pd - 19)
                source = mr[i][j]
            else:
                product = scale(cmul(g[j], conj(k[i])), pd - 19)
                source = conj(mr[i][j])
            counts["t"] += _count_clipped(product, STEP_BITS)
            t = sat(product, STEP_BITS)
            rounded = rhu(rmul(csub(source, t), cfg.inv_lambda_q23), 23)
            counts["m"] += _count_clipped(rounded, MANTISSA_BITS, symmetric=True)
            value = rewrite_entry(i, j, mr[i][j], g, k, pd, cfg.inv_lambda_q23)
            state.set_entry(i, j, value)
            mx = max(mx, mag(value))

    result.saturations = counts
    _finish(state, result, mx)
    return result


def _count_clipped(value, bits, symmetric=False):
    high = (1 << (bits - 1)) - 1
    low = -high if symmetric else -high - 1
    return sum(1 for part in value if part > high or part < low)


# NumPy form of the same update, checked against update_reference() by the
# tests. Every int64 intermediate stays below 2^55 while |MR| is below 2^30,
# which every state that the block can reach meets; any other state is
# passed to update_reference() so that no value wraps.

_UPPER = np.triu(np.ones((TERMS, TERMS), dtype=bool))
_STRICT_UPPER = np.triu(np.ones((TERMS, TERMS), dtype=bool), 1)
_DIAGONAL = np.eye(TERMS, dtype=bool)
_MR_LIMIT = 1 << 30


def _np_rhu(values, count):
    if count == 0:
        return values
    return (values + (1 << (count - 1))) >> count


def _np_sat(values, bits, symmetric=False):
    """Clamped values and the mask of the parts that were clamped."""
    high = (1 << (bits - 1)) - 1
    low = -high if symmetric else -high - 1
    clipped = np.clip(values, low, high)
    return clipped, clipped != values


def _np_scale_sat(values, shift, bits):
    """sat_N(scale(v, s)) without leaving int64 for a large left shift."""
    if shift >= 0:
        return _np_sat(_np_rhu(values, shift), bits)
    limit = 1 << bits
    values = np.clip(values, -limit, limit)
    return _np_sat(values << min(-shift, 30), bits)


def update(state, u, x, cfg, trace=False):
    """One RLS update of a chain, in place; returns an UpdateResult."""
    if isinstance(u, tuple) and len(u) == 2 and isinstance(u[0], np.ndarray):
        u_i, u_q = u
    else:
        u_i = np.array([term[0] for term in u], dtype=np.int64)
        u_q = np.array([term[1] for term in u], dtype=np.int64)
    x_i, x_q = int(x[0]), int(x[1])

    shift = state.shift
    m_i, m_q = state.m_i, state.m_q
    peak = max(int(np.abs(m_i).max()), int(np.abs(m_q).max()))
    if peak << max(shift, 0) >= _MR_LIMIT:
        return update_reference(state, list(zip(u_i.tolist(), u_q.tolist())), (x_i, x_q), cfg)

    result = UpdateResult()
    counts = dict.fromkeys(("k", "g", "ev", "dw", "w", "t", "m"), 0)

    # step 1, read with the pending shift
    if shift > 0:
        mr_i = m_i << shift
        mr_q = m_q << shift
    elif shift == 0:
        mr_i = m_i
        mr_q = m_q
    elif shift == -1:
        mr_i = (m_i + 1) >> 1
        mr_q = np.where(_UPPER, (m_q + 1) >> 1, -((1 - m_q) >> 1))
    else:
        raise ValueError(f"pending shift {shift} outside -1 to 21")

    # steps 2 and 3, k and the quadratic form
    k_i, over_i = _np_sat(_np_rhu(mr_i @ u_i - mr_q @ u_q, 19), K_BITS)
    k_q, over_q = _np_sat(_np_rhu(mr_i @ u_q + mr_q @ u_i, 19), K_BITS)
    counts["k"] = int(np.count_nonzero(over_i) + np.count_nonzero(over_q))
    qa = int(u_i @ k_i) + int(u_q @ k_q)
    if trace:
        result.k = list(zip(k_i.tolist(), k_q.tolist()))

    # step 4, denominator
    d, de = denominator(qa, state.exponent, cfg.lambda_q23)
    result.qa, result.d, result.de = qa, d, de

    # step 7, a-priori error with the coefficients before the update
    w_i, w_q = state.w_i, state.w_q
    error_i = rhu((x_i << 20) - int(w_i @ u_i + w_q @ u_q), 15)
    error_q = rhu((x_q << 20) - int(w_i @ u_q - w_q @ u_i), 15)
    counts["ev"] = _count_clipped((error_i, error_q), ERROR_BITS)
    ev_i, ev_q = sat((error_i, error_q), ERROR_BITS)
    result.ev = (ev_i, ev_q)

    if is_indefinite(qa, d):
        result.indefinite = True
        result.saturations = counts
        reset_p(state, cfg)
        return result

    # steps 5 and 6, reciprocal and gain
    r, pd = reciprocal(d, de)
    result.r, result.pd = r, pd
    g_i, over_i = _np_sat(_np_rhu(k_i * r, 23), GAIN_BITS)
    g_q, over_q = _np_sat(_np_rhu(k_q * r, 23), GAIN_BITS)
    counts["g"] = int(np.count_nonzero(over_i) + np.count_nonzero(over_q))
    if trace:
        result.g = list(zip(g_i.tolist(), g_q.tolist()))

    # step 8, coefficient update
    step_i, over_i = _np_scale_sat(g_i * ev_i + g_q * ev_q, pd - 15, STEP_BITS)
    step_q, over_q = _np_scale_sat(g_q * ev_i - g_i * ev_q, pd - 15, STEP_BITS)
    counts["dw"] = int(np.count_nonzero(over_i) + np.count_nonzero(over_q))
    state.w_i, over_i = _np_sat(w_i + step_i, COEFFICIENT_BITS)
    state.w_q, over_q = _np_sat(w_q + step_q, COEFFICIENT_BITS)
    counts["w"] = int(np.count_nonzero(over_i) + np.count_nonzero(over_q))

    # step 9, P rewrite; T_ij is G_i conj(K_j), used above the diagonal only
    t_i, over_i = _np_scale_sat(np.outer(g_i, k_i) + np.outer(g_q, k_q), pd - 19, STEP_BITS)
    t_q, over_q = _np_scale_sat(np.outer(g_q, k_i) - np.outer(g_i, k_q), pd - 19, STEP_BITS)
    over = over_i.astype(np.int64) + over_q
    counts["t"] = int(over[_UPPER].sum() + over[_STRICT_UPPER].sum())

    # Entry (j, i) of the rewrite of conj(MR) transposed is V'_ij of the
    # lower entry (i, j), before its final conjugate.
    upper_i, upper_q = _rewrite(mr_i, mr_q, t_i, t_q, cfg.inv_lambda_q23)
    mirror_i, mirror_q = _rewrite(mr_i.T, -mr_q.T, t_i, t_q, cfg.inv_lambda_q23)
    upper_i, over_i = _np_sat(upper_i, MANTISSA_BITS, symmetric=True)
    upper_q, over_q = _np_sat(upper_q, MANTISSA_BITS, symmetric=True)
    mirror_i, mirror_over_i = _np_sat(mirror_i, MANTISSA_BITS, symmetric=True)
    mirror_q, mirror_over_q = _np_sat(mirror_q, MANTISSA_BITS, symmetric=True)
    over = over_i.astype(np.int64) + over_q
    mirror_over = mirror_over_i.astype(np.int64) + mirror_over_q
    counts["m"] = int(over[_UPPER].sum() + mirror_over[_STRICT_UPPER].sum())

    new_i = np.where(_UPPER, upper_i, mirror_i.T)
    new_q = np.where(_UPPER, upper_q, -mirror_q.T)
    new_q[_DIAGONAL] = 0
    state.m_i = new_i
    state.m_q = new_q

    result.saturations = counts
    mx = max(int(np.abs(new_i).max()), int(np.abs(new_q).max()))
    _finish(state, result, mx)
    return result


def _rewrite(source_i, source_q, t_i, t_q, inv_lambda_q23):
    """rhu((A - T) * INVLAM, 23), before the symmetric saturation."""
    return (_np_rhu((source_i - t_i) * inv_lambda_q23, 23),
            _np_rhu((source_q - t_q) * inv_lambda_q23, 23))
