#!/usr/bin/env python3
"""Consistency of the committed block vectors and Hessian ROM with the model (script or pytest)."""

import argparse
import sys
import tempfile
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import feu_model  # noqa: E402
import gen_cases  # noqa: E402
import hessian_schedule  # noqa: E402

VECTOR_FILES = ("in.hex", "out.hex", "counts.hex", "size.hex")
settings = {"vectors": ROOT / "tests" / "cases" / "vectors"}


def first_difference(expected, actual):
    expected_lines = expected.splitlines()
    actual_lines = actual.splitlines()
    for number, (left, right) in enumerate(zip(expected_lines, actual_lines), 1):
        if left != right:
            return f"line {number}: committed {left[:24]}..., model {right[:24]}..."
    return f"committed has {len(expected_lines)} lines, model {len(actual_lines)}"


def test_vectors_match_model():
    committed = Path(settings["vectors"])
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.write_cases(scratch)
        problems = []
        for case in gen_cases.CASES:
            for name in VECTOR_FILES:
                fresh = Path(scratch) / case / name
                stored = committed / case / name
                if not stored.is_file():
                    problems.append(f"{case}/{name}: missing from {committed}")
                elif stored.read_text() != fresh.read_text():
                    problems.append(f"{case}/{name}: {first_difference(stored.read_text(), fresh.read_text())}")
    assert not problems, "vectors differ from the model:\n" + "\n".join(problems)


def test_part_fields():
    small, large = feu_model.PART_64, feu_model.PART_256
    assert (small.pose_bits, small.tag_bits, small.pose_slots) == (6, 16, 64)
    assert (large.pose_bits, large.tag_bits, large.pose_slots) == (8, 12, 0)
    assert large.pair_header(feu_model.TYPE_FACTOR, 200, 72, 0xABC) == 0x2ABC48C8
    assert small.pair_fields(0x2ABC48C8) == (8, 35, 0xABC4)
    assert large.pair_fields(0x2ABC48C8) == (200, 72, 0xABC)
    for pose_i, pose_j, tag in [(64, 0, 0), (0, 1, 0x10000)]:
        try:
            small.pair_header(feu_model.TYPE_FACTOR, pose_i, pose_j, tag)
        except ValueError:
            continue
        raise AssertionError(f"64-keyframe header took pose {pose_i}, {pose_j} and tag {tag:#x}")


def test_aliases_and_drain_at_256():
    part = feu_model.PART_256
    identity = [1.0, 0.0, 0.0, 0.0]
    information = [1.0 if r == c else 0.0 for r in range(6) for c in range(r, 6)]
    beats = gen_cases.pose_packet(5, identity, [0, 0, 0], part) + gen_cases.pose_packet(197, identity, [1, 0, 0], part)
    for pose_i, pose_j in [(69, 5), (5, 133), (5, 197)]:
        beats += gen_cases.factor_packet(pose_i, pose_j, 0xFFF, [0, 0, 0], [1, 0, 0], information, part)
    beats += gen_cases.drain_packet()
    result = feu_model.run(beats, part)
    assert result.counters == {"FACTOR_COUNT": 1, "PACKET_ERRORS": 0, "FACTOR_ERRORS": 2, "DRAIN_COUNT": 1}
    assert result.beats[0][1] & feu_model.WORD_MASK == 0x5FFFC505
    drain = result.beats[6:]
    assert len(drain) == 1024
    assert [data & feu_model.WORD_MASK for _, data in drain[::4]] == [0x60000000 | pose for pose in range(256)]
    touched = {data & 0xFF for _, data in drain[::4] if data >> 32 & feu_model.WORD_MASK}
    assert touched == {5, 197}


def test_rom_passes_checker():
    tables = hessian_schedule.check_rom(hessian_schedule.ROM_PATH)
    assert sorted(tables) == [3, 4, 5]


def test_rom_and_table_match_generator():
    schedules = {lanes: hessian_schedule.make_schedule(lanes) for lanes in hessian_schedule.LANE_COUNTS}
    assert hessian_schedule.ROM_PATH.read_text() == hessian_schedule.rom_text(schedules), \
        "rtl/feu_hessian_rom.sv differs from the generator's output"
    assert hessian_schedule.TABLE_PATH.read_text() == hessian_schedule.table_text(schedules), \
        "doc/hessian_schedule.rst differs from the generator's output"


def test_checker_rejects_broken_schedules():
    tables = hessian_schedule.parse_rom(hessian_schedule.ROM_PATH.read_text())
    words = tables[4]
    slots = sorted(words)
    first, last = slots[0], slots[-1]

    # Swapped first and last item: operands read before they are written
    swapped = dict(words)
    swapped[first], swapped[last] = words[last], words[first]
    # Item lost
    missing = dict(words)
    del missing[last]
    # Completion flag moved to a record item that does not end its beat
    flags = dict(words)
    for slot, word in words.items():
        if word >> 11 & 3 == 1 and not word >> 20 & 1:
            flags[slot] = word | 1 << 20
            break
    # Result pushed past the end of the period
    late = dict(words)
    late[(last[0], 15, last[2])] = late.pop(last)

    for label, broken in [("swapped", swapped), ("missing", missing), ("flag", flags), ("late", late)]:
        try:
            hessian_schedule.check_words(4, broken)
        except hessian_schedule.ScheduleError:
            continue
        raise AssertionError(f"checker accepted the {label} schedule")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vectors", default=str(settings["vectors"]), help="committed vector folder to compare")
    arguments = parser.parse_args()
    settings["vectors"] = Path(arguments.vectors)

    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=1)
        else:
            passed += 1
            print(f"ok   {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
