# ----------------------------------------------------------------------
# pa_crosstalk.py
# Synthetic coupled PA array with a known inverse
# ----------------------------------------------------------------------

# The PA array is defined through its inverse. The feedback y of every
# chain is drawn first, and the PA input x is a dual-input memory
# polynomial of y and the crosstalk sum, formed on the model's own basis
# terms. The coefficients that indirect learning must find are then exact,
# and the only error left is the rounding of x and the added noise.

import numpy as np

from model import dpd_arith as arith
from model.dpd_arith import CHAINS, SAMPLES, TERMS

# Inverse coefficients per term, before the per-chain spread. Term order is
# that of the regressor: y at delays 0 to 3, then the third and fifth order
# terms, then c and c|y|^2 at delays 0 and 1.
NOMINAL = np.array([
    1.00 + 0.00j, 0.06 - 0.03j, -0.02 + 0.01j, 0.01 + 0.00j,
    0.12 + 0.05j, -0.03 + 0.02j, 0.01 - 0.01j, 0.00 + 0.01j,
    -0.04 + 0.02j, 0.01 + 0.00j, 0.00 - 0.01j, 0.01 + 0.00j,
    -0.05 + 0.03j, 0.02 - 0.01j,
    0.03 - 0.02j, -0.01 + 0.01j,
])

FULL_SCALE = 1 << 15


def feedback(rng, radius):
    """y of the eight chains, uniform in a disc, as (chains, samples, 2)."""
    magnitude = radius * np.sqrt(rng.random((CHAINS, SAMPLES)))
    phase = 2 * np.pi * rng.random((CHAINS, SAMPLES))
    samples = np.empty((CHAINS, SAMPLES, 2), dtype=np.int64)
    samples[..., 0] = np.round(magnitude * np.cos(phase) * FULL_SCALE)
    samples[..., 1] = np.round(magnitude * np.sin(phase) * FULL_SCALE)
    return samples


def coefficients(rng, spread=0.1):
    """Inverse coefficients of each chain, near the nominal set."""
    variation = 1 + spread * (rng.standard_normal((CHAINS, TERMS))
                              + 1j * rng.standard_normal((CHAINS, TERMS)))
    return NOMINAL * variation


def regressors(y, chain, shifts):
    """u(n) of one chain in integers, the same terms as the model forms."""
    cross = np.zeros((SAMPLES, 2), dtype=np.int64)
    if chain > 0:
        cross += y[chain - 1]
    if chain < CHAINS - 1:
        cross += y[chain + 1]
    s1, s3, s5 = shifts
    return arith.regressor_array(y[chain, :, 0], y[chain, :, 1],
                                 cross[:, 0], cross[:, 1], s1, s3, s5)


def pa_input(y, inverse, shifts, rng, noise):
    """x of every chain: the inverse polynomial of y plus Gaussian noise."""
    x = np.empty((CHAINS, SAMPLES, 2), dtype=np.int64)
    for chain in range(CHAINS):
        u_i, u_q = regressors(y, chain, shifts)
        value = ((u_i + 1j * u_q) * inverse[chain]).sum(axis=1)
        value = value + noise * (rng.standard_normal(SAMPLES)
                                 + 1j * rng.standard_normal(SAMPLES))
        x[chain, :, 0] = np.round(value.real)
        x[chain, :, 1] = np.round(value.imag)
    limit = FULL_SCALE - 1
    if np.abs(x).max() > limit:
        raise ValueError("PA input outside 16 bits; lower the radius")
    return x


def capture_set(seed, inverse, shifts=(0, 2, 4), radius=0.5, noise=8.0, muted=None):
    """x and y of one capture set for the given inverse coefficients.

    Samples in the slice muted are zero in every chain, as in a pause of
    the transmitter.
    """
    rng = np.random.default_rng(seed)
    y = feedback(rng, radius)
    if muted is not None:
        y[:, muted] = 0
    x = pa_input(y, inverse, shifts, rng, noise)
    if muted is not None:
        x[:, muted] = 0
    return x, y


def coefficient_error(estimate, inverse):
    """Normalized error of an estimate against the inverse, per chain."""
    return np.linalg.norm(estimate - inverse) / np.linalg.norm(inverse)
