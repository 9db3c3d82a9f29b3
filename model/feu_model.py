#!/usr/bin/env python3
"""Bit-exact model of the feu block at its two stream ports.

The model takes the inbound beats in the order the block accepts them and
gives the outbound beats in order with the counters. It keeps no time: packets
take effect in stream order, which the pose fence and the drain barrier make
equal to what the block does. A core reset between two beats clears the core
state; what the block sent before it is a prefix of the records listed for the
traffic ahead of the reset.
"""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp32  # noqa: E402
import front  # noqa: E402

WORD_MASK = 0xFFFFFFFF
COUNTER_MASK = 0xFFFFFFFF

TYPE_POSE = 0x1
TYPE_FACTOR = 0x2
TYPE_DRAIN = 0x3
TYPE_CONTINUATION = 0x4
TYPE_FACTOR_RECORD = 0x5
TYPE_DRAIN_RECORD = 0x6

FACTOR_BEATS = 4
TRIANGLE = 21
GRADIENT = 6
COUNTER_NAMES = ("FACTOR_COUNT", "PACKET_ERRORS", "FACTOR_ERRORS", "DRAIN_COUNT")


@dataclass(frozen=True)
class Part:
    """Keyframe count K of a part, and the header fields that follow from it."""
    keyframes: int

    @property
    def pose_bits(self):
        return self.keyframes.bit_length() - 1

    @property
    def pose_mask(self):
        return self.keyframes - 1

    @property
    def tag_bits(self):
        return 28 - 2 * self.pose_bits

    @property
    def tag_mask(self):
        return (1 << self.tag_bits) - 1

    @property
    def pose_slots(self):
        """CAPABILITY[15:8], which reads 0 for 256 slots."""
        return self.keyframes % 256

    def pair_header(self, kind, pose_i, pose_j, tag):
        if not (0 <= pose_i < self.keyframes and 0 <= pose_j < self.keyframes and 0 <= tag <= self.tag_mask):
            raise ValueError(f"pose IDs {pose_i}, {pose_j} or tag {tag:#x} out of range for K = {self.keyframes}")
        return kind << 28 | tag << 2 * self.pose_bits | pose_j << self.pose_bits | pose_i

    def pair_fields(self, header):
        """Returns (pose i, pose j, tag) of a factor header."""
        return (header & self.pose_mask, header >> self.pose_bits & self.pose_mask,
                header >> 2 * self.pose_bits & self.tag_mask)


PART_64 = Part(64)
PART_256 = Part(256)
PARTS = {part.keyframes: part for part in (PART_64, PART_256)}


class CoreReset:
    """Marker for a core reset (rst_n low) between two inbound beats."""


CORE_RESET = CoreReset()


def words_of(data):
    return [data >> (32 * n) & WORD_MASK for n in range(8)]


def beat_of(words):
    data = 0
    for n, word in enumerate(words):
        data |= (word & WORD_MASK) << (32 * n)
    return data


def negate(word):
    return word ^ fp32.SIGN


def continuation(index):
    return TYPE_CONTINUATION << 28 | index


# Hessian former

def chain(pairs, negate_product=False):
    total = fp32.POS_ZERO
    for a, b in pairs:
        total = fp32.fma(a, b, total, negate_product=negate_product)
    return total


def skew(v):
    zero = fp32.POS_ZERO
    return [[zero, negate(v[2]), v[1]],
            [v[2], zero, negate(v[0])],
            [negate(v[1]), v[0], zero]]


def hessian(handoff, information):
    """Returns (H as {(a, b): word} for a <= b, g as 12 words) of one factor."""
    e = handoff[0:6]
    h = handoff[6:12]
    rotation = [handoff[12 + 3 * r:15 + 3 * r] for r in range(3)]
    cross = [handoff[21 + 3 * r:24 + 3 * r] for r in range(3)]
    zero = fp32.POS_ZERO

    # Jinv = I + ad(e) / 2 and Ad, from constants and hand-off words
    jinv = [[zero] * 6 for _ in range(6)]
    phi_half = skew(h[3:6])
    rho_half = skew(h[0:3])
    for r in range(3):
        for c in range(3):
            jinv[r][c] = phi_half[r][c]
            jinv[3 + r][3 + c] = phi_half[r][c]
            jinv[r][3 + c] = rho_half[r][c]
    for n in range(6):
        jinv[n][n] = fp32.ONE
    adjoint = [[zero] * 6 for _ in range(6)]
    for r in range(3):
        for c in range(3):
            adjoint[r][c] = rotation[r][c]
            adjoint[3 + r][3 + c] = rotation[r][c]
            adjoint[r][3 + c] = cross[r][c]

    # Phase A: J_i = -Jinv Ad
    jacobian = [[zero] * 12 for _ in range(6)]
    for a in range(6):
        for b in range(6):
            jacobian[a][b] = chain([(jinv[a][k], adjoint[k][b]) for k in range(6)],
                                   negate_product=True)
            jacobian[a][6 + b] = jinv[a][b]

    # Phase B: W = Omega J
    omega = [[zero] * 6 for _ in range(6)]
    index = 0
    for r in range(6):
        for c in range(r, 6):
            omega[r][c] = omega[c][r] = information[index]
            index += 1
    weighted = [[chain([(omega[a][k], jacobian[k][b]) for k in range(6)]) for b in range(12)]
                for a in range(6)]

    # Phases C and D: H = J^T W, g = W^T e
    block = {}
    for a in range(12):
        for b in range(a, 12):
            block[(a, b)] = chain([(jacobian[k][a], weighted[k][b]) for k in range(6)])
    gradient = [chain([(weighted[k][a], e[k]) for k in range(6)]) for a in range(12)]
    return block, gradient


def upper_triangle(block, offset):
    return [block[(offset + r, offset + c)] for r in range(6) for c in range(r, 6)]


def off_diagonal(block):
    return [block[(a, 6 + b)] for a in range(6) for b in range(6)]


# Records

def factor_record(part, pose_i, pose_j, tag, error, coupling):
    header = part.pair_header(TYPE_FACTOR_RECORD, pose_i, pose_j, tag)
    beats = [(False, beat_of([header] + list(error) + [coupling[0]]))]
    for n in range(1, 6):
        beats.append((n == 5, beat_of([continuation(n)] + coupling[7 * n - 6:7 * n + 1])))
    return beats


def drain_record(pose, entry):
    triangle, gradient = entry
    return [
        (False, beat_of([TYPE_DRAIN_RECORD << 28 | pose] + triangle[0:7])),
        (False, beat_of([continuation(1)] + triangle[7:14])),
        (False, beat_of([continuation(2)] + triangle[14:21])),
        (True, beat_of([continuation(3)] + gradient + [fp32.POS_ZERO])),
    ]


@dataclass
class Result:
    """Outbound beats, one list per stretch between core resets, and the final counters."""
    segments: list = field(default_factory=lambda: [[]])
    counters: dict = field(default_factory=dict)

    @property
    def beats(self):
        return self.segments[-1]


class FeuModel:
    def __init__(self, part=PART_64):
        self.part = part
        self.reset()

    def reset(self):
        self.poses = {}
        self.entries = {}
        self.factor_beats = []
        self.dropping = False
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.output = []

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    # Parser

    def accept(self, last, data):
        words = words_of(data)
        kind = words[0] >> 28
        if self.dropping:
            self.dropping = not last
            return
        if self.factor_beats:
            index = len(self.factor_beats)
            if kind != TYPE_CONTINUATION or words[0] & 7 != index or last != (index == FACTOR_BEATS - 1):
                self.malformed(last)
                return
            self.factor_beats.append(words)
            if index == FACTOR_BEATS - 1:
                beats, self.factor_beats = self.factor_beats, []
                self.factor(beats)
            return
        if kind == TYPE_POSE and last:
            self.poses[words[0] & self.part.pose_mask] = words[1:8]
        elif kind == TYPE_FACTOR and not last:
            self.factor_beats = [words]
        elif kind == TYPE_DRAIN and last:
            self.drain()
        else:
            self.malformed(last)

    def malformed(self, last):
        self.count("PACKET_ERRORS")
        self.factor_beats = []
        self.dropping = not last

    # Packets

    def factor(self, beats):
        pose_i, pose_j, tag = self.part.pair_fields(beats[0][0])
        if pose_i == pose_j or pose_i not in self.poses or pose_j not in self.poses:
            self.count("FACTOR_ERRORS")
            return
        inputs = self.poses[pose_i] + self.poses[pose_j] + beats[0][1:7]
        handoff = front.evaluate(inputs)
        information = beats[1][1:8] + beats[2][1:8] + beats[3][1:8]
        block, gradient = hessian(handoff, information)
        self.output += factor_record(self.part, pose_i, pose_j, tag, handoff[0:6], off_diagonal(block))
        self.count("FACTOR_COUNT")
        self.accumulate(pose_i, upper_triangle(block, 0), gradient[0:6])
        self.accumulate(pose_j, upper_triangle(block, 6), gradient[6:12])

    def accumulate(self, pose, triangle, gradient):
        old_triangle, old_gradient = self.entries.get(pose, ([fp32.POS_ZERO] * TRIANGLE,
                                                              [fp32.POS_ZERO] * GRADIENT))
        self.entries[pose] = ([fp32.add(a, b) for a, b in zip(old_triangle, triangle)],
                              [fp32.add(a, b) for a, b in zip(old_gradient, gradient)])

    def drain(self):
        empty = ([fp32.POS_ZERO] * TRIANGLE, [fp32.POS_ZERO] * GRADIENT)
        for pose in range(self.part.keyframes):
            self.output += drain_record(pose, self.entries.get(pose, empty))
        self.entries = {}
        self.count("DRAIN_COUNT")

    # Runs

    def run(self, traffic):
        """Feeds (tlast, tdata) pairs and CORE_RESET markers; returns a Result."""
        result = Result(segments=[])
        for beat in traffic:
            if beat is CORE_RESET:
                result.segments.append(self.output)
                self.reset()
                continue
            last, data = beat
            self.accept(bool(last), data)
        result.segments.append(self.output)
        result.counters = dict(self.counters)
        self.output = []
        return result


def run(traffic, part=PART_64):
    return FeuModel(part).run(traffic)


# Vector files

def read_beats(path):
    beats = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != 65 or text[0] not in "01":
            raise ValueError(f"{path}:{number}: expected tlast and 64 hex digits")
        beats.append((text[0] == "1", int(text[1:], 16)))
    return beats


def beat_line(last, data):
    return f"{int(bool(last))}{data:064x}"


def main():
    parser = argparse.ArgumentParser(description="Runs the block model on an in.hex file.")
    parser.add_argument("inbound", help="inbound beats, one line of 65 hex digits each")
    parser.add_argument("--keyframes", type=int, choices=sorted(PARTS), default=64, help="keyframe count K of the part")
    arguments = parser.parse_args()
    result = run(read_beats(arguments.inbound), PARTS[arguments.keyframes])
    for last, data in result.beats:
        print(beat_line(last, data))
    for name in COUNTER_NAMES:
        print(f"// {name} {result.counters[name]}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
