#!/usr/bin/env python3
"""Checks the bit-exact front end against a double-precision reference of the plan's formulas.

The reference uses exact atan2, sin, cos and sqrt and the closed forms of the
SE(3) logarithm, and it is itself checked by mapping its error back through
the SE(3) exponential. An error is the difference to the reference divided by
the size of the terms that enter the word (see scales()), so the tolerance
is relative to terms of order one.
--fault runs the same check with one polynomial coefficient altered, which
must fail.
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

import fp32  # noqa: E402
import front  # noqa: E402

TOLERANCE = 2e-6
SEED = 4242
RANDOM_FACTORS = 2000
GROUPS = {"e": slice(0, 6), "h": slice(6, 12), "R": slice(12, 21), "M": slice(21, 30)}


# Reference

def hat(v):
    return np.array([[0.0, -v[2], v[1]], [v[2], 0.0, -v[0]], [-v[1], v[0], 0.0]])


def rotation(q):
    w, x, y, z = q
    return np.array([
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
    ])


def product(p, q):
    return np.concatenate(([p[0] * q[0] - p[1:] @ q[1:]],
                           p[0] * q[1:] + q[0] * p[1:] + np.cross(p[1:], q[1:])))


def conjugate(q):
    return np.concatenate(([q[0]], -q[1:]))


def exp_so3(phi):
    theta = math.sqrt(phi @ phi)
    if theta == 0:
        return np.array([1.0, 0.0, 0.0, 0.0])
    return np.concatenate(([math.cos(theta / 2)], math.sin(theta / 2) / theta * phi))


def gamma_exact(a):
    if a < 1e-4:
        return 1 / 12 + a * a / 180
    return (1 - a / math.tan(a)) / (4 * a * a)


def reference(words):
    return reference_values(np.array([fp32.from_bits(w) for w in words], dtype=np.float64))


def reference_values(x):
    qi, ti, qj, tj, phiz, tz = x[0:4], x[4:7], x[7:11], x[11:14], x[14:17], x[17:20]

    qij = product(conjugate(qi), qj)
    tij = rotation(qi).T @ (tj - ti)
    qz = exp_so3(phiz)
    qe = product(conjugate(qz), qij)
    te = rotation(qz).T @ (tij - tz)
    if qe[0] < 0:
        qe = -qe
    w, v = qe[0], qe[1:]
    s = v @ v
    if s == 0:
        phi, a = 2 * v / w, 0.0
    else:
        a = math.atan2(math.sqrt(s), w)
        phi = 2 * a / math.sqrt(s) * v
    gamma = gamma_exact(a)
    rho = te - 0.5 * hat(phi) @ te + gamma * hat(phi) @ hat(phi) @ te
    error = np.concatenate((rho, phi))
    r = rotation(qij).T
    m = hat(-r @ tij) @ r
    return np.concatenate((error, error / 2, r.ravel(), m.ravel()))


def scales(words, expected):
    """Size of the terms that enter each hand-off word.

    rho adds t_e, phi^ t_e / 2 and gamma phi^ phi^ t_e (gamma < 0.11), so its
    scale is the largest translation (at least 1) times 1 + |phi|/2 + |phi|^2/10;
    M scales with t_ij; phi and R are angles and rotations, of scale 1.
    """
    x = np.array([fp32.from_bits(w) for w in words], dtype=np.float64)
    qi, ti, tj, tz = x[0:4], x[4:7], x[11:14], x[17:20]
    tij = rotation(qi).T @ (tj - ti)
    angle = math.sqrt(expected[3:6] @ expected[3:6])
    translation = max(1.0, np.max(np.abs(tij)), np.max(np.abs(tz)))
    error = [translation * (1 + angle / 2 + angle * angle / 10)] * 3 + [1.0] * 3
    return np.array(error + error + [1.0] * 9 + [max(1.0, np.max(np.abs(tij)))] * 9)


def se3_exp(error):
    """Closed-form SE(3) exponential of e = (rho, phi), as a rotation and a translation."""
    rho, phi = error[:3], error[3:]
    theta = math.sqrt(phi @ phi)
    skew = hat(phi)
    if theta < 1e-8:
        return np.eye(3) + skew, rho + 0.5 * skew @ rho
    a = math.sin(theta) / theta
    b = (1 - math.cos(theta)) / theta ** 2
    c = (theta - math.sin(theta)) / theta ** 3
    rot = np.eye(3) + a * skew + b * skew @ skew
    left = np.eye(3) + b * skew + c * skew @ skew
    return rot, left @ rho


def self_check(rng, count=200):
    """The reference's e, mapped back through the SE(3) exponential, gives Z^-1 T_i^-1 T_j."""
    worst = 0.0
    for _ in range(count):
        x = np.array([fp32.from_bits(w) for w in _random_factor(rng, 0.7, 3.0)])
        x[0:4] /= np.linalg.norm(x[0:4])
        x[7:11] /= np.linalg.norm(x[7:11])
        ri, rj, rz = rotation(x[0:4]), rotation(x[7:11]), rotation(exp_so3(x[14:17]))
        expected_rotation = rz.T @ ri.T @ rj
        expected_translation = rz.T @ (ri.T @ (x[11:14] - x[4:7]) - x[17:20])
        got_rotation, got_translation = se3_exp(reference_values(x)[0:6])
        worst = max(worst, np.max(np.abs(got_rotation - expected_rotation)),
                    np.max(np.abs(got_translation - expected_translation))
                    / max(1.0, np.max(np.abs(expected_translation))))
    return worst


# Factors

def _axis_angle(rng, angle):
    axis = np.array([rng.gauss(0, 1) for _ in range(3)])
    axis /= np.linalg.norm(axis)
    return np.concatenate(([math.cos(angle / 2)], math.sin(angle / 2) * axis))


def _words(qi, ti, qj, tj, phiz, tz):
    return [fp32.to_bits(float(c)) for c in np.concatenate((qi, ti, qj, tj, phiz, tz))]


def _random_factor(rng, measured, scale):
    qi = _axis_angle(rng, rng.uniform(0, 2 * math.pi))
    qj = _axis_angle(rng, rng.uniform(0, 2 * math.pi))
    vector = lambda size: np.array([rng.gauss(0, size) for _ in range(3)])  # noqa: E731
    return _words(qi, vector(scale), qj, vector(scale), _axis_angle(rng, math.pi)[1:] * measured,
                  vector(scale))


def _relative_factor(rng, relative, measured, scale, noise=0.0):
    """Poses whose relative rotation has the given angle, and a measurement near the truth."""
    qi = _axis_angle(rng, rng.uniform(0, 2 * math.pi))
    qrel = _axis_angle(rng, relative)
    qj = product(qi, qrel)
    ti = np.array([rng.gauss(0, scale) for _ in range(3)])
    tj = np.array([rng.gauss(0, scale) for _ in range(3)])
    axis = _axis_angle(rng, math.pi)[1:]
    tz = rotation(qi).T @ (tj - ti) + np.array([rng.gauss(0, noise * scale + noise) for _ in range(3)])
    return _words(qi, ti, qj, tj, axis * measured, tz)


def factors():
    rng = random.Random(SEED)
    cases = []
    identity = np.array([1.0, 0.0, 0.0, 0.0])
    zero = np.zeros(3)

    # directed: identity poses, zero measured rotation
    cases.append(("identity poses", _words(identity, zero, identity, zero, zero, zero)))
    for _ in range(20):
        words = _random_factor(rng, 0.0, 2.0)
        cases.append(("zero measured rotation", words))

    # directed: measured angle around theta^2 = 2^-12
    limit = 2.0 ** -6
    for scale in (0.25, 0.5, 0.99, 0.999999, 1.0, 1.000001, 1.01, 2.0, 4.0):
        for _ in range(5):
            cases.append((f"measured angle {scale} x 2^-6", _relative_factor(rng, 0.0, limit * scale, 1.0)))

    # directed: rotations of q_e near 90 and 180 degrees, and large translations
    for degrees in (89.0, 89.99, 90.0, 90.01, 91.0, 179.0, 179.9, 120.0, 150.0):
        for _ in range(10):
            cases.append((f"relative rotation {degrees} degrees",
                          _relative_factor(rng, math.radians(degrees), 0.0, 1.0)))
    for scale in (100.0, 1000.0, 10000.0):
        for _ in range(10):
            cases.append((f"translations of {scale}", _random_factor(rng, 1.0, scale)))

    # near the truth, as in a converging solver
    for noise in (1e-2, 1e-4, 1e-6):
        for _ in range(30):
            cases.append((f"error of {noise}",
                          _relative_factor(rng, rng.uniform(0, 3.0), noise, 5.0, noise)))

    # random
    for _ in range(RANDOM_FACTORS):
        cases.append(("random", _random_factor(rng, rng.uniform(0, 3.1), rng.choice((0.1, 1.0, 10.0)))))
    return cases


# Check

def faulty_program():
    program = front.build_program()
    program.constants["gamma_1"] = fp32.to_bits(fp32.from_bits(program.constants["gamma_1"]) * 1.01)
    return program


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fault", action="store_true",
                        help="alter one Pg coefficient of the program, so that the check must fail")
    arguments = parser.parse_args()
    program = faulty_program() if arguments.fault else front.PROGRAM

    reference_error = self_check(random.Random(SEED + 1))
    print(f"reference against the SE(3) exponential: {reference_error:.2e}")
    if reference_error > 1e-12:
        print("REFERENCE CHECK FAILED", file=sys.stderr)
        return 1

    worst = {name: (0.0, None) for name in GROUPS}
    exact_identity = None
    cases = factors()
    for label, words in cases:
        model = np.array([fp32.from_bits(w) for w in front.execute(words, program)[1]])
        expected = reference(words)
        if label == "identity poses":
            exact_identity = np.all(model == expected)
        relative = np.abs(model - expected) / scales(words, expected)
        for name, part in GROUPS.items():
            error = np.max(relative[part])
            if not error <= worst[name][0]:
                worst[name] = (error, label)

    print(f"{len(cases)} factors, tolerance {TOLERANCE:g} of the terms' size")
    failed = not exact_identity
    for name, (error, label) in worst.items():
        verdict = "ok" if error <= TOLERANCE else "FAIL"
        failed |= error > TOLERANCE
        print(f"  {name}: worst {error:.2e} ({label}) {verdict}")
    print(f"  identity poses give the exact reference: {'yes' if exact_identity else 'NO'}")
    if failed:
        print("DOUBLE-PRECISION CHECK FAILED", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
