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
import gen_cases_kf256  # noqa: E402
import hessian_schedule  # noqa: E402

VECTOR_FILES = ("in.hex", "out.hex", "counts.hex", "size.hex")
settings = {"vectors": ROOT / "tests" / "cases" / "vectors",
            "vectors_kf256": ROOT / "tests" / "cases" / "vectors_kf256"}


def first_difference(expected, actual):
    expected_lines = expected.splitlines()
    actual_lines = actual.splitlines()
    for number, (left, right) in enumerate(zip(expected_lines, actual_lines), 1):
        if left != right:
            return f"line {number}: committed {left[:24]}..., model {right[:24]}..."
    return f"committed has {len(expected_lines)} lines, model {len(actual_lines)}"


def compare_with_generator(generator, committed):
    committed = Path(committed)
    with tempfile.TemporaryDirectory() as scratch:
        generator.write_cases(scratch)
        problems = []
        for case in generator.CASES:
            for name in VECTOR_FILES:
                fresh = Path(scratch) / case / name
                stored = committed / case / name
                if not stored.is_file():
                    problems.append(f"{case}/{name}: missing from {committed}")
                elif stored.read_text() != fresh.read_text():
                    problems.append(f"{case}/{name}: {first_difference(stored.read_text(), fresh.read_text())}")
    assert not problems, "vectors differ from the model:\n" + "\n".join(problems)


def test_vectors_match_model():
    compare_with_generator(gen_cases, settings["vectors"])


def test_kf256_vectors_match_model():
    compare_with_generator(gen_cases_kf256, settings["vectors_kf256"])


def read_case(name):
    folder = Path(settings["vectors_kf256"]) / name
    return feu_model.read_beats(folder / "in.hex"), feu_model.read_beats(folder / "out.hex")


def factor_headers(beats, kind=feu_model.TYPE_FACTOR):
    """(index, pose i, pose j, tag) of every beat that starts with a factor header or record header."""
    part = feu_model.PART_256
    return [(index, *part.pair_fields(data & feu_model.WORD_MASK)) for index, (_, data) in enumerate(beats)
            if data >> 28 & 0xF == kind]


def test_kf256_cases_reach():
    pose_ids = set()
    for case in gen_cases_kf256.CASES:
        inbound, _ = read_case(case)
        pose_ids |= {data & 0xFF for _, data in inbound if data >> 28 & 0xF == feu_model.TYPE_POSE}
    assert pose_ids >= set(range(64, 256)), f"pose IDs never loaded: {sorted(set(range(64, 256)) - pose_ids)}"

    # Workload: every ID in a factor, and back-to-back factors sharing a pose with an alias of it
    inbound, _ = read_case("workload")
    headers = factor_headers(inbound)
    assert {pose for _, i, j, _ in headers for pose in (i, j)} == set(range(256))
    shared = [(first, second) for first, second in zip(headers, headers[1:])
              if {first[1], first[2]} & {second[1], second[2]}
              and (second[1] ^ second[2]) & 0x3F == 0]
    assert len(shared) >= 40, f"{len(shared)} back-to-back factors on a pose and its alias"

    # Aliases: a factor right behind each pose it names, and tags setting and clearing every bit
    inbound, outbound = read_case("aliases")
    behind = [index for index, i, j, _ in factor_headers(inbound)
              if index > 0 and inbound[index - 1][1] >> 28 & 0xF == feu_model.TYPE_POSE
              and inbound[index - 1][1] & 0xFF in (i, j)]
    assert len(behind) >= 2
    tags = [tag for _, _, _, tag in factor_headers(outbound, feu_model.TYPE_FACTOR_RECORD)]
    ones = zeros = 0
    for tag in tags:
        ones |= tag
        zeros |= ~tag & 0xFFF
    assert ones == zeros == 0xFFF, f"tags {[hex(tag) for tag in tags]}"
    counts = (Path(settings["vectors_kf256"]) / "aliases" / "counts.hex").read_text().split()
    assert int(counts[-2], 16) == 4, "factors on unloaded aliases not all dropped"
    drained = [data & feu_model.WORD_MASK for _, data in outbound if data >> 28 & 0xF == feu_model.TYPE_DRAIN_RECORD]
    assert drained == [0x60000000 | pose for pose in range(256)] * 2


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
    parser.add_argument("--vectors-kf256", default=str(settings["vectors_kf256"]),
                        help="committed vector folder of the 256-keyframe part to compare")
    arguments = parser.parse_args()
    settings["vectors"] = Path(arguments.vectors)
    settings["vectors_kf256"] = Path(arguments.vectors_kf256)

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
