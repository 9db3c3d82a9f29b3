#!/usr/bin/env python3
"""Schedule of the Hessian former: builds it, checks it, and writes its ROM and table.

Every item is one six-step FMA chain that runs in a (round, lane, chain) slot.
We fill the slots in the order in which their results finish, try a fixed set of
shuffled priority lists, pull results out of the last busy cycle where the rules
allow, and keep the best outcome. The checker works from the ROM words alone and
shares no code with the construction.
"""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
ROM_PATH = ROOT / "rtl" / "feu_hessian_rom.sv"
TABLE_PATH = ROOT / "doc" / "hessian_schedule.rst"
SCRIPT = "model/hessian_schedule.py"

LANE_COUNTS = (3, 4, 5)
CHAINS = 5
STEPS = 6
ROUND_CYCLES = 30
FIRST_ISSUE = 4
STEP_CYCLES = 5
OPERAND_DISTANCE = 8
MAX_ROUNDS = 16
SEED = 1280
TRIALS = 200

PHASE_CODES = {"A": 0, "B": 1, "C": 2, "D": 3}
DEST_OPERAND = 0
DEST_RECORD = 1
DEST_ACCUMULATOR = 2


def period(lanes):
    return 1280 // lanes


def issue_cycle(round_index, step, chain):
    return FIRST_ISSUE + ROUND_CYCLES * round_index + STEP_CYCLES * step + chain


def finish_cycle(round_index, chain):
    return issue_cycle(round_index, STEPS, chain)


# Items and their destinations

def all_items():
    items = [("A", a, b) for a in range(6) for b in range(6)]
    items += [("B", a, b) for a in range(6) for b in range(12)]
    items += [("C", a, b) for a in range(12) for b in range(a, 12)]
    items += [("D", a, 0) for a in range(12)]
    return items


def triangle_index(a, b):
    return 6 * a - a * (a - 1) // 2 + (b - a)


def record_place(entry):
    if entry == 0:
        return 0, 7
    return (entry - 1) // 7 + 1, (entry - 1) % 7 + 1


def destination(item):
    """Returns (destination, beat or slice, word, pose) of an item."""
    phase, a, b = item
    if phase in "AB":
        return DEST_OPERAND, 0, 0, 0
    if phase == "D":
        return DEST_ACCUMULATOR, 3, a % 6 + 1, a // 6
    if a < 6 <= b:
        beat, word = record_place(6 * a + b - 6)
        return DEST_RECORD, beat, word, 0
    pose = a // 6
    index = triangle_index(a - 6 * pose, b - 6 * pose)
    return DEST_ACCUMULATOR, index // 7, index % 7 + 1, pose


def producers(item):
    """Lists (step, producing item) for every J_i or W word that the item reads."""
    phase, a, b = item
    reads = []
    for k in range(STEPS):
        if phase == "B" and b < 6:
            reads.append((k, ("A", k, b)))
        elif phase == "C":
            if a < 6:
                reads.append((k, ("A", k, a)))
            reads.append((k, ("B", k, b)))
        elif phase == "D":
            reads.append((k, ("B", k, a)))
    return reads


# Construction

class Schedule:
    def __init__(self, lanes):
        self.lanes = lanes
        self.slots = {}
        self.place = {}

    def rounds(self):
        return max(r for r, _, _ in self.place.values()) + 1

    def last_finish(self):
        return max(finish_cycle(r, c) for r, c, _ in self.place.values())

    def updates(self):
        cycles = set()
        for item, (r, c, _) in self.place.items():
            if destination(item)[0] == DEST_ACCUMULATOR:
                cycles.add((r, c))
        return len(cycles)


def build(lanes, order, rng):
    """Fills the slots in finishing order; returns None if items are left over.

    Operand items take the lanes first, in the order of the priority list, because
    everything else waits for them. The lanes left over take the current record
    beat's items and one accumulator slice's items, in the mix that fills most.
    Half of the trials break ties towards the accumulator, which saves slice
    updates, and half at random, which sometimes packs the last round tighter.
    """
    limit = period(lanes) - 1
    schedule = Schedule(lanes)
    operands = [item for item in order if destination(item)[0] == DEST_OPERAND]
    beats = defaultdict(list)
    groups = defaultdict(list)
    for item in order:
        kind, where, _, pose = destination(item)
        if kind == DEST_RECORD:
            beats[where].append(item)
        elif kind == DEST_ACCUMULATOR:
            groups[(pose, where)].append(item)
    beat = 0
    beat_closed = -1
    mix_at_random = rng.random() < 0.5

    def ready(item, round_index, chain):
        for step, producer in producers(item):
            if producer not in schedule.place:
                return False
            r, c, _ = schedule.place[producer]
            if issue_cycle(round_index, step, chain) - issue_cycle(r, STEPS - 1, c) < OPERAND_DISTANCE:
                return False
        return True

    for round_index in range(MAX_ROUNDS):
        for chain in range(CHAINS):
            if finish_cycle(round_index, chain) > limit:
                continue
            time = ROUND_CYCLES * round_index + chain
            free = lanes
            chosen = [item for item in operands if ready(item, round_index, chain)][:free]
            free -= len(chosen)

            record = []
            if beat in beats and beat_closed < time:
                record = [item for item in beats[beat] if ready(item, round_index, chain)]
            options = [[]]
            for items in groups.values():
                eligible = [item for item in items if ready(item, round_index, chain)]
                if eligible:
                    options.append(eligible)
            rng.shuffle(options)
            mixes = []
            for eligible in options:
                for record_count in range(min(free, len(record)) + 1):
                    fill = record_count + min(free - record_count, len(eligible))
                    mixes.append((fill, record_count, eligible))
            most = max(fill for fill, _, _ in mixes)
            mixes = [mix for mix in mixes if mix[0] == most]
            _, record_count, eligible = rng.choice(mixes) if mix_at_random else mixes[0]
            chosen += record[:record_count]
            chosen += eligible[:free - record_count]

            for lane, item in enumerate(chosen):
                schedule.place[item] = (round_index, chain, lane)
                schedule.slots[(round_index, chain, lane)] = item
                kind, where, _, pose = destination(item)
                if kind == DEST_OPERAND:
                    operands.remove(item)
                elif kind == DEST_RECORD:
                    beats[where].remove(item)
                else:
                    groups[(pose, where)].remove(item)
                    if not groups[(pose, where)]:
                        del groups[(pose, where)]
            if beat in beats and not beats[beat]:
                del beats[beat]
                beat += 1
                beat_closed = time
        if not operands and not beats and not groups:
            return schedule
    return None


def priority_order(rng):
    """J_i column by column, then W column by column, then the results."""
    columns = list(range(6))
    rng.shuffle(columns)
    order = [("A", a, b) for b in columns for a in range(6)]
    w_columns = columns + [6 + b for b in range(6)]
    if rng.random() < 0.5:
        w_columns = [6 + b for b in range(6)] + columns
    order += [("B", a, b) for b in w_columns for a in range(6)]
    results = [item for item in all_items() if item[0] in "CD"]
    rng.shuffle(results)
    return order + results


def minimum_rounds(lanes):
    limit = period(lanes) - 1
    slots = 0
    for round_index in range(MAX_ROUNDS):
        slots += lanes * sum(finish_cycle(round_index, c) <= limit for c in range(CHAINS))
        if slots >= len(all_items()):
            return round_index + 1
    raise ValueError(f"198 items do not fit in a period at {lanes} lanes")


def compact(schedule):
    """Moves results out of the last busy cycle into idle slots while the rules hold."""
    moved = True
    while moved:
        moved = False
        last = schedule.last_finish()
        idle = [(r, c, lane) for r in range(MAX_ROUNDS) for c in range(CHAINS)
                for lane in range(schedule.lanes)
                if finish_cycle(r, c) < last and (r, c, lane) not in schedule.slots]
        late = [item for item, (r, c, _) in schedule.place.items() if finish_cycle(r, c) == last]
        for item in late:
            for slot in idle:
                old = schedule.place[item]
                schedule.place[item] = slot
                del schedule.slots[old]
                schedule.slots[slot] = item
                try:
                    check_words(schedule.lanes, encode(schedule))
                except ScheduleError:
                    schedule.place[item] = old
                    del schedule.slots[slot]
                    schedule.slots[old] = item
                    continue
                moved = True
                break
            if moved:
                break
    return schedule


def make_schedule(lanes):
    rng = random.Random(SEED + lanes)
    best = None
    for _ in range(TRIALS):
        schedule = build(lanes, priority_order(rng), rng)
        if schedule is None:
            continue
        schedule = compact(schedule)
        # Same-slice gaps of 1 to 4 cycles make every factor use the accumulator's
        # wait and forwarding paths, so we prefer schedules that have them
        close = len(set(same_slice_gaps(schedule)) & {1, 2, 3, 4})
        score = (schedule.rounds(), schedule.last_finish(), -close, schedule.updates())
        if best is None or score < best[0]:
            best = (score, schedule)
    if best is None or best[1].rounds() != minimum_rounds(lanes):
        raise RuntimeError(f"no schedule in {minimum_rounds(lanes)} rounds at {lanes} lanes")
    return best[1]


# ROM words

def encode(schedule):
    """Returns {(lane, round, chain): word} for every valid slot."""
    beat_end = defaultdict(int)
    for item, (r, c, _) in schedule.place.items():
        kind, beat, _, _ = destination(item)
        if kind == DEST_RECORD:
            beat_end[beat] = max(beat_end[beat], finish_cycle(r, c))
    words = {}
    for item, (r, c, lane) in schedule.place.items():
        phase, a, b = item
        kind, where, word, pose = destination(item)
        value = 1 | PHASE_CODES[phase] << 1 | a << 3 | b << 7 | kind << 11
        value |= where << 13 | word << 16 | pose << 19
        if kind == DEST_RECORD and finish_cycle(r, c) == beat_end[where]:
            value |= 1 << 20
            if where == 5:
                value |= 1 << 21
        words[(lane, r, c)] = value
    return words


# Checker

class ScheduleError(Exception):
    pass


def check_words(lanes, words):
    """Verifies every schedule rule on decoded ROM words; raises ScheduleError."""
    errors = []
    last_cycle = 1280 // lanes - 1

    # Expected items and destinations, enumerated afresh
    expected = {}
    for a in range(6):
        for b in range(6):
            expected[(0, a, b)] = (0, 0, 0, 0)
    for a in range(6):
        for b in range(12):
            expected[(1, a, b)] = (0, 0, 0, 0)
    counter = {0: 0, 1: 0}
    record_entry = 0
    for a in range(12):
        for b in range(a, 12):
            if a < 6 and b >= 6:
                if record_entry == 0:
                    spot = (0, 7)
                else:
                    spot = (1 + (record_entry - 1) // 7, 1 + (record_entry - 1) % 7)
                expected[(2, a, b)] = (1, spot[0], spot[1], 0)
                record_entry += 1
            else:
                pose = 0 if b < 6 else 1
                n = counter[pose]
                counter[pose] += 1
                expected[(2, a, b)] = (2, n // 7, 1 + n % 7, pose)
    for a in range(12):
        expected[(3, a, 0)] = (2, 3, 1 + a % 6, 1 if a >= 6 else 0)

    # Decode
    seen = {}
    flags = {}
    for (lane, round_index, chain), word in words.items():
        where = f"lane {lane} round {round_index} chain {chain}"
        if not (0 <= lane < lanes and 0 <= round_index < 16 and 0 <= chain < 5):
            errors.append(f"{where}: slot out of range")
            continue
        if word == 0:
            continue
        if not word & 1 or word >> 22:
            errors.append(f"{where}: word {word:08x} has valid clear or reserved bits set")
            continue
        key = (word >> 1 & 3, word >> 3 & 15, word >> 7 & 15)
        fields = (word >> 11 & 3, word >> 13 & 7, word >> 16 & 7, word >> 19 & 1)
        if key not in expected:
            errors.append(f"{where}: no such item {key}")
            continue
        if key in seen:
            errors.append(f"{where}: item {key} also at {seen[key]}")
            continue
        if fields != expected[key]:
            errors.append(f"{where}: item {key} has destination {fields}, expected {expected[key]}")
        seen[key] = (round_index, chain, lane)
        flags[key] = (word >> 20 & 1, word >> 21 & 1)
        end = 4 + 30 * round_index + 30 + chain
        if end > last_cycle:
            errors.append(f"{where}: item {key} finishes in cycle {end}, after the period")
    for key in expected:
        if key not in seen:
            errors.append(f"item {key} is not scheduled")
    if errors:
        raise ScheduleError("\n".join(errors))

    def name(key):
        phase, a, b = key
        return ["J_i[{}][{}]", "W[{}][{}]", "H[{}][{}]", "g[{}]{}"][phase].format(a, "" if phase == 3 else b)

    def step_issue(key, step):
        r, c, _ = seen[key]
        return 4 + 30 * r + 5 * step + c

    # Operand distances
    for key in seen:
        phase, a, b = key
        for k in range(6):
            read = []
            if phase == 1 and b < 6:
                read.append((0, k, b))
            if phase == 2:
                if a < 6:
                    read.append((0, k, a))
                read.append((1, k, b))
            if phase == 3:
                read.append((1, k, a))
            for source in read:
                distance = step_issue(key, k) - step_issue(source, 5)
                if distance < 8:
                    errors.append(f"{name(key)} step {k} issues {distance} cycles after the last step "
                                  f"of {name(source)}, which needs 8")

    # Same-cycle groups
    by_cycle = defaultdict(list)
    for key, (r, c, _) in seen.items():
        by_cycle[4 + 30 * r + 30 + c].append(key)
    for cycle, keys in sorted(by_cycle.items()):
        targets = {(expected[k][3], expected[k][1]) for k in keys if expected[k][0] == 2}
        if len(targets) > 1:
            errors.append(f"cycle {cycle}: accumulator items for {sorted(targets)}")
        beats = {expected[k][1] for k in keys if expected[k][0] == 1}
        if len(beats) > 1:
            errors.append(f"cycle {cycle}: record items of beats {sorted(beats)}")

    # Record beats in order, one at a time
    spans = {}
    for key, (r, c, _) in seen.items():
        if expected[key][0] == 1:
            beat = expected[key][1]
            cycle = 4 + 30 * r + 30 + c
            low, high = spans.get(beat, (cycle, cycle))
            spans[beat] = (min(low, cycle), max(high, cycle))
    for beat in range(1, 6):
        if spans[beat][0] <= spans[beat - 1][1]:
            errors.append(f"record beat {beat} starts in cycle {spans[beat][0]}, "
                          f"before beat {beat - 1} completes in cycle {spans[beat - 1][1]}")
    for key, (complete, last) in flags.items():
        is_record = expected[key][0] == 1
        r, c, _ = seen[key]
        should_complete = is_record and 4 + 30 * r + 30 + c == spans[expected[key][1]][1]
        should_last = should_complete and expected[key][1] == 5
        if complete != should_complete or last != should_last:
            errors.append(f"{name(key)}: completion flags {complete}{last}, "
                          f"expected {int(should_complete)}{int(should_last)}")

    if errors:
        raise ScheduleError("\n".join(errors))


def parse_rom(text):
    """Reads the ROM source back into {lanes: {(lane, round, chain): word}}."""
    tables = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        branch = re.search(r"LANES == (\d+)\)", line)
        if branch:
            current = tables.setdefault(int(branch.group(1)), {})
            continue
        entry = re.fullmatch(r"\s*10'h([0-9a-f]{3}): item = 32'h([0-9a-f]{8});", line)
        if entry:
            if current is None:
                raise ScheduleError(f"line {number}: entry outside a LANES branch")
            selector = int(entry.group(1), 16)
            slot = (selector >> 7, selector >> 3 & 15, selector & 7)
            if slot in current:
                raise ScheduleError(f"line {number}: slot {slot} given twice")
            current[slot] = int(entry.group(2), 16)
        elif "item = 32'h" in line and "default" not in line:
            raise ScheduleError(f"line {number}: unparsed entry: {line.strip()}")
    if sorted(tables) != list(LANE_COUNTS):
        raise ScheduleError(f"ROM has branches for LANES {sorted(tables)}, expected {list(LANE_COUNTS)}")
    return tables


def check_rom(path):
    tables = parse_rom(Path(path).read_text())
    for lanes in LANE_COUNTS:
        try:
            check_words(lanes, tables[lanes])
        except ScheduleError as error:
            raise ScheduleError(f"LANES = {lanes}:\n{error}") from None
    return tables


# Writers

def rom_text(schedules):
    lines = [
        f"// Generated by {SCRIPT}; do not edit.",
        "// Hessian former schedule: the item that each lane runs in each round and chain.",
        "",
        "module feu_hessian_rom #(",
        "  parameter int LANES = 4,",
        "  parameter int LANE  = 0",
        ") (",
        "  input  logic [3:0]  round,",
        "  input  logic [2:0]  chain,",
        "  output logic [31:0] item",
        ");",
        "",
        "  localparam logic [2:0] LaneIndex = 3'(LANE);",
        "",
        "  logic [9:0] selector;",
        "",
        "  assign selector = {LaneIndex, round, chain};",
        "",
    ]
    for position, lanes in enumerate(LANE_COUNTS):
        keyword = "if" if position == 0 else "end else if"
        lines.append(f"  {keyword} (LANES == {lanes}) begin : g_lanes_{lanes}")
        lines.append("    always_comb begin")
        lines.append("      case (selector)")
        words = encode(schedules[lanes])
        for lane, round_index, chain in sorted(words):
            selector = lane << 7 | round_index << 3 | chain
            lines.append(f"        10'h{selector:03x}: item = 32'h{words[(lane, round_index, chain)]:08x};")
        lines.append("        default: item = 32'h00000000;")
        lines.append("      endcase")
        lines.append("    end")
    lines += [
        "  end else begin : g_unsupported",
        "    assign item = '0;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def label(item):
    phase, a, b = item
    kind, where, word, pose = destination(item)
    if phase == "A":
        return f"Ji {a},{b}"
    if phase == "B":
        return f"W {a},{b}"
    name = f"g {a}" if phase == "D" else f"H {a},{b}"
    if kind == DEST_RECORD:
        return f"{name} > r{where}.{word}"
    return f"{name} > {'ij'[pose]}{where}.{word}"


def same_slice_gaps(schedule):
    cycles = defaultdict(set)
    for item, (r, c, _) in schedule.place.items():
        kind, where, _, pose = destination(item)
        if kind == DEST_ACCUMULATOR:
            cycles[(pose, where)].add(finish_cycle(r, c))
    gaps = set()
    for times in cycles.values():
        ordered = sorted(times)
        gaps.update(later - earlier for earlier, later in zip(ordered, ordered[1:]))
    return sorted(gaps)


def figures(schedule):
    lanes = schedule.lanes
    used = schedule.last_finish() + 1
    return {
        "lanes": lanes,
        "period": period(lanes),
        "rounds": schedule.rounds(),
        "slots": lanes * CHAINS * schedule.rounds(),
        "used": used,
        "slack": period(lanes) - used,
        "updates": schedule.updates(),
        "gaps": same_slice_gaps(schedule),
    }


def table_text(schedules):
    out = [
        f".. Generated by {SCRIPT}; do not edit.",
        "",
        "Hessian former schedule",
        "=======================",
        "",
        "The tables below give the item that every lane runs in every round and",
        "chain, as ``rtl/feu_hessian_rom.sv`` holds it. Chain c of round r issues",
        "its six steps in cycles 4 + 30r + 5k + c of the period, and its result is",
        "written in the finish cycle 4 + 30r + 30 + c. A cell names the item",
        "(Ji a,b is J_i[a][b]) and, after the arrow, where a result goes: r beat.word",
        "is a word of the outbound record, and i slice.word or j slice.word a word",
        "of the accumulator entry of pose i or j. J_i and W words go to the operand",
        "register file.",
        "",
        "Record beats complete in order, and the words of one beat finish before",
        "any word of the next. Every item that finishes in the cycle in which its",
        "beat completes has the completion bit (bit 20 of the ROM word) set, and",
        "bit 21 as well when that beat is beat 5.",
        "",
        "The same-slice gaps are the distances in cycles between two updates of",
        "one accumulator slice within a factor. Among schedules of the same length",
        "the generator keeps the one whose gaps include the most of 1 to 4 cycles,",
        "so that every factor takes the accumulator's wait and forwarding paths,",
        "and then the one with the fewest slice updates.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - LANES",
        "     - Period",
        "     - Rounds",
        "     - Slots",
        "     - Cycles used",
        "     - Slack",
        "     - Slice updates",
        "     - Same-slice gaps",
    ]
    for lanes in LANE_COUNTS:
        f = figures(schedules[lanes])
        out += [
            f"   * - {lanes}",
            f"     - {f['period']}",
            f"     - {f['rounds']}",
            f"     - {f['slots']}",
            f"     - {f['used']}",
            f"     - {f['slack']}",
            f"     - {f['updates']}",
            f"     - {', '.join(str(g) for g in f['gaps'])}",
        ]
    for lanes in LANE_COUNTS:
        schedule = schedules[lanes]
        title = f"{lanes} lanes"
        out += ["", title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
                "   * - Round", "     - Chain", "     - Finish"]
        out += [f"     - Lane {lane}" for lane in range(lanes)]
        for round_index in range(schedule.rounds()):
            for chain in range(CHAINS):
                if finish_cycle(round_index, chain) > period(lanes) - 1:
                    continue
                out.append(f"   * - {round_index}")
                out.append(f"     - {chain}")
                out.append(f"     - {finish_cycle(round_index, chain)}")
                for lane in range(lanes):
                    item = schedule.slots.get((round_index, chain, lane))
                    out.append(f"     - {label(item) if item else ''}")
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", metavar="ROM", help="only check this ROM source")
    arguments = parser.parse_args()

    if arguments.check:
        try:
            check_rom(arguments.check)
        except (ScheduleError, OSError) as error:
            print(f"SCHEDULE CHECK FAILED: {arguments.check}\n{error}", file=sys.stderr)
            return 1
        print(f"schedule check passed: {arguments.check}")
        return 0

    schedules = {lanes: make_schedule(lanes) for lanes in LANE_COUNTS}
    ROM_PATH.write_text(rom_text(schedules))
    TABLE_PATH.write_text(table_text(schedules))
    try:
        check_rom(ROM_PATH)
    except ScheduleError as error:
        print(f"SCHEDULE CHECK FAILED: {ROM_PATH}\n{error}", file=sys.stderr)
        return 1
    for lanes in LANE_COUNTS:
        f = figures(schedules[lanes])
        print(f"LANES {lanes}: {f['rounds']} rounds, last result in cycle {f['used'] - 1} "
              f"of {f['period']}, slack {f['slack']}, {f['updates']} slice updates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
