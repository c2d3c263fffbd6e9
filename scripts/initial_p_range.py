#!/usr/bin/env python3
# ----------------------------------------------------------------------
# initial_p_range.py
# Indefinite branches and distance from RLS against the initial P
# ----------------------------------------------------------------------

# Runs one pass of the model's update (specification section 4) from an
# init with P0 = P0_MANT x 2^(P0_EXP - 21), beside double-precision RLS
# on the same regressors and targets, for a list of P0 values. The
# feedback y is Gaussian with the given rms per component, and the
# target x is a memory polynomial of u near the bench's inverse
# coefficients plus noise of 1e-3 rms. Six capture sets of eight chains
# give 48 chains a P0. The output is a table: P0 times the mean squared
# norm of u, the chains that took the indefinite branch, the most
# branches in one chain, and the largest distance of a coefficient from
# RLS at the end of the pass, beside the largest RLS coefficient.
#
#   python3 scripts/initial_p_range.py --rms 0.25 --log2-p0 10 12 12.5 14

import argparse
import concurrent.futures
import math
import os
import sys

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, REPO)

from model import dpd_arith as arith                      # noqa: E402
from model.dpd_arith import CHAINS, SAMPLES, TERMS         # noqa: E402
from tests.cases import pa_crosstalk                       # noqa: E402

FULL_SCALE = 1 << 15
SEEDS      = range(1, 7)
NOISE_RMS  = 1e-3


def p0_registers(log2_p0):
    """P0_EXP and P0_MANT of a P0 given as a power of two."""
    exponent = math.floor(log2_p0)
    mantissa = round(2 ** (log2_p0 - exponent) * (1 << 21))
    return exponent, mantissa


def chain_pass(u_i, u_q, x_i, x_q, cfg):
    """Branches of one chain's pass and its largest distance from RLS."""
    state = arith.init_state(cfg)
    p0 = cfg.p0_mant * 2.0 ** (cfg.p0_exp - 21)
    forgetting = cfg.lambda_q23 / 2.0 ** 23
    u = (u_i + 1j * u_q) / FULL_SCALE
    x = (x_i + 1j * x_q) / FULL_SCALE
    p = np.eye(TERMS, dtype=complex) * p0
    w = np.zeros(TERMS, dtype=complex)
    branches = 0
    for n in range(SAMPLES):
        result = arith.update(state, (u_i[n], u_q[n]), (x_i[n], x_q[n]), cfg)
        branches += int(result.indefinite)
        pu = p @ u[n]
        gain = pu / (forgetting + np.vdot(u[n], pu).real)
        error = x[n] - np.vdot(w, u[n])
        w = w + gain * np.conj(error)
        p = (p - np.outer(gain, np.conj(u[n]) @ p)) / forgetting
    fixed = (state.w_i + 1j * state.w_q) / 2.0 ** 20
    return branches, float(np.abs(fixed - w).max()), float(np.abs(w).max())


def capture_set(seed, rms, shifts):
    """Regressors and targets of the eight chains of one capture set."""
    rng = np.random.default_rng(seed)
    y = np.round(rng.normal(0.0, rms, (CHAINS, SAMPLES, 2)) * FULL_SCALE)
    y = np.clip(y, -(FULL_SCALE - 1), FULL_SCALE - 1).astype(np.int64)
    inverse = pa_crosstalk.coefficients(rng)
    chains = []
    for chain in range(CHAINS):
        u_i, u_q = pa_crosstalk.regressors(y, chain, shifts)
        value = ((u_i + 1j * u_q) / FULL_SCALE * inverse[chain]).sum(axis=1)
        value += NOISE_RMS * (rng.standard_normal(SAMPLES) + 1j * rng.standard_normal(SAMPLES))
        x_i = np.clip(np.round(value.real * FULL_SCALE), -(FULL_SCALE - 1), FULL_SCALE - 1)
        x_q = np.clip(np.round(value.imag * FULL_SCALE), -(FULL_SCALE - 1), FULL_SCALE - 1)
        chains.append((u_i, u_q, x_i.astype(np.int64), x_q.astype(np.int64)))
    return chains


def one_p0(log2_p0, rms, shifts, forgetting):
    exponent, mantissa = p0_registers(log2_p0)
    lambda_q23, inv_lambda_q23 = arith.lambda_registers(forgetting)
    cfg = arith.Config(lambda_q23=lambda_q23, inv_lambda_q23=inv_lambda_q23,
                       p0_mant=mantissa, p0_exp=exponent,
                       s1=shifts[0], s3=shifts[1], s5=shifts[2])
    branches, distances, sizes, norms = [], [], [], []
    for seed in SEEDS:
        for u_i, u_q, x_i, x_q in capture_set(seed, rms, shifts):
            norms.append(float(((u_i ** 2 + u_q ** 2).sum(axis=1) / FULL_SCALE ** 2).mean()))
            count, distance, size = chain_pass(u_i, u_q, x_i, x_q, cfg)
            branches.append(count)
            distances.append(distance)
            sizes.append(size)
    product = log2_p0 + math.log2(np.mean(norms))
    return (log2_p0, exponent, mantissa, float(np.mean(norms)), product,
            sum(1 for count in branches if count), len(branches), max(branches),
            max(distances), max(sizes))


def main():
    parser = argparse.ArgumentParser(description="Indefinite branches and distance from RLS against the initial P")
    parser.add_argument("--rms", type=float, default=0.25,
                        help="rms of each component of y, in full scale")
    parser.add_argument("--shifts", type=lambda text: int(text, 0), default=0x420,
                        help="the SHIFTS register")
    parser.add_argument("--lambda", dest="forgetting", type=float, default=0.98)
    parser.add_argument("--log2-p0", type=float, nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    shifts = (args.shifts & 7, (args.shifts >> 4) & 7, (args.shifts >> 8) & 7)
    print(f"y {args.rms} rms per component, SHIFTS = 0x{args.shifts:03X}, "
          f"lambda {args.forgetting}, seeds {SEEDS.start} to {SEEDS.stop - 1}, "
          f"{CHAINS} chains each")
    print(f"{'log2 P0':>8} {'P0_EXP':>6} {'P0_MANT':>9} {'|u|^2':>6} {'log2 P0|u|^2':>12} "
          f"{'chains with branch':>18} {'most':>5} {'distance':>9} {'largest w':>9}")
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(one_p0, value, args.rms, shifts, args.forgetting)
                   for value in args.log2_p0]
        for future in futures:
            (log2_p0, exponent, mantissa, norm, product, hit, total, most,
             distance, size) = future.result()
            print(f"{log2_p0:8.2f} {exponent:6d} {mantissa:#9x} {norm:6.2f} {product:12.2f} "
                  f"{hit:>11d} of {total:<4d} {most:5d} {distance:9.2g} {size:9.2f}")


if __name__ == "__main__":
    main()
