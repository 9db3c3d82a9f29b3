#!/usr/bin/env python3
"""Checks the model's Hessian blocks and gradients against float64 J^T Omega J and J^T Omega e.

The float64 side starts from the double-precision front end of check_double.py,
so the comparison covers the front end and the Hessian former together. H is
judged normwise against max |J|^T |Omega| |J|. For g the part of the difference
that the front end's error in e explains, |J|^T |Omega| |e_model - e_double|,
is allowed on top of the tolerance, because a small e has a large relative error
in binary32 that the Hessian former cannot remove.
"""

import argparse
import math
import os
import random
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))

import check_double  # noqa: E402
import feu_model  # noqa: E402
import fp32  # noqa: E402
import front  # noqa: E402

TOLERANCE = 1e-5
SEED = 2024
RANDOM_FACTORS = 300
CLOSE_FACTORS = 300


def unit_quaternion(rng):
    q = np.array([rng.gauss(0, 1) for _ in range(4)])
    return q / np.linalg.norm(q)


# Factors

def random_factor(rng):
    q_i, q_j = unit_quaternion(rng), unit_quaternion(rng)
    t_i = [rng.uniform(-5, 5) for _ in range(3)]
    t_j = [rng.uniform(-5, 5) for _ in range(3)]
    rotation = [rng.uniform(-2, 2) for _ in range(3)]
    translation = [rng.uniform(-5, 5) for _ in range(3)]
    return list(q_i) + t_i + list(q_j) + t_j + rotation + translation


def close_factor(rng):
    q_i, q_j = unit_quaternion(rng), unit_quaternion(rng)
    t_i = np.array([rng.uniform(-5, 5) for _ in range(3)])
    t_j = np.array([rng.uniform(-5, 5) for _ in range(3)])
    relative = check_double.product(check_double.conjugate(q_i), q_j)
    if relative[0] < 0:
        relative = -relative
    norm = np.linalg.norm(relative[1:])
    rotation = relative[1:] / norm * 2 * math.atan2(norm, relative[0])
    translation = check_double.rotation(q_i).T @ (t_j - t_i)
    noise = rng.choice([1e-6, 1e-4, 1e-2])
    rotation = rotation + [rng.gauss(0, noise) for _ in range(3)]
    translation = translation + [rng.gauss(0, noise) for _ in range(3)]
    return list(q_i) + list(t_i) + list(q_j) + list(t_j) + list(rotation) + list(translation)


def information(rng):
    factor = np.array([[rng.gauss(0, 1) for _ in range(6)] for _ in range(6)])
    matrix = factor @ factor.T + np.eye(6) * rng.uniform(0.5, 5)
    return [fp32.to_bits(matrix[r][c]) for r in range(6) for c in range(r, 6)]


# Both sides of one factor

def model_side(inputs, entries):
    handoff = front.evaluate(inputs)
    block, gradient = feu_model.hessian(handoff, entries)
    hessian = np.zeros((12, 12))
    for (a, b), value in block.items():
        hessian[a][b] = hessian[b][a] = fp32.from_bits(value)
    return (np.array([fp32.from_bits(value) for value in handoff[0:6]]), hessian,
            np.array([fp32.from_bits(value) for value in gradient]))


def double_side(inputs, omega):
    handoff = check_double.reference(inputs)
    error = handoff[0:6]
    rotation = handoff[12:21].reshape(3, 3)
    cross = handoff[21:30].reshape(3, 3)
    hat = check_double.hat
    adjoint = np.block([[rotation, cross], [np.zeros((3, 3)), rotation]])
    spread = np.block([[hat(error[3:6]), hat(error[0:3])], [np.zeros((3, 3)), hat(error[3:6])]])
    jinv = np.eye(6) + 0.5 * spread
    jacobian = np.hstack([-jinv @ adjoint, jinv])
    return error, jacobian, jacobian.T @ omega @ jacobian, jacobian.T @ omega @ error


def compare(inputs, entries, fault=False):
    omega = np.zeros((6, 6))
    index = 0
    for r in range(6):
        for c in range(r, 6):
            omega[r][c] = omega[c][r] = fp32.from_bits(entries[index])
            index += 1
    if fault:
        entries = list(entries)
        entries[7] = fp32.to_bits(fp32.from_bits(entries[7]) * 1.001)
    error_model, hessian_model, gradient_model = model_side(inputs, entries)
    error, jacobian, hessian, gradient = double_side(inputs, omega)

    weights = np.abs(jacobian).T @ np.abs(omega)
    hessian_ratio = np.max(np.abs(hessian_model - hessian)) / np.max(weights @ np.abs(jacobian))
    explained = weights @ np.abs(error_model - error)
    excess = np.max(np.abs(gradient_model - gradient) - explained)
    gradient_scale = np.max(weights @ np.abs(error))
    gradient_ratio = max(excess, 0.0) / gradient_scale if gradient_scale > 0 else max(excess, 0.0)
    return hessian_ratio, gradient_ratio


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fault", action="store_true",
                        help="give the model one information entry 0.1%% off, so that the check must fail")
    arguments = parser.parse_args()
    rng = random.Random(SEED)
    worst = {"H": (0.0, None), "g": (0.0, None)}

    # The front end check's directed factors, then our own random and close ones
    factors = [(label, words) for label, words in check_double.factors() if label != "random"]
    for number in range(RANDOM_FACTORS):
        factors.append((f"random factor {number}", [fp32.to_bits(v) for v in random_factor(rng)]))
    for number in range(CLOSE_FACTORS):
        factors.append((f"close factor {number}", [fp32.to_bits(v) for v in close_factor(rng)]))

    for label, inputs in factors:
        hessian_ratio, gradient_ratio = compare(inputs, information(rng), arguments.fault)
        for name, ratio in (("H", hessian_ratio), ("g", gradient_ratio)):
            if not ratio <= worst[name][0]:
                worst[name] = (ratio, label)

    failed = False
    for name, (ratio, where) in worst.items():
        verdict = "ok" if ratio <= TOLERANCE else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict:4s} {name}: largest normwise error {ratio:.3g} of tolerance {TOLERANCE:g} ({where})")
    print(f"{len(factors)} factors compared")
    if failed:
        print("HESSIAN DOUBLE-PRECISION CHECK FAILED", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
