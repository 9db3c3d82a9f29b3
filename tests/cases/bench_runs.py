#!/usr/bin/env python3
"""File lists and verdicts of the block bench runs in the simulator.

    bench_runs.py lists --design design.json --out DIR --models FILE... --cells FILE
                        [--add FILE...] [--swap RTL=COPY...] [--only NAME]
    bench_runs.py top --design design.json
    bench_runs.py judge LOG STATUS [--fails CHECK]
"""

import argparse
import json
import os
import re
import sys

CHECKS = ("feu_tb_acc_checks", "feu_tb_hessian_checks", "feu_tb_sram_checks")
DUTY = "feu_tb_gate_duty: "
SRAM_LINE = re.compile(r"feu_tb_sram_checks: \S+ clocked in (\d+) cycles, (\d+) of them without an access")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def write_lists(options):
    with open(options.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    swaps = dict(pair.split("=", 1) for pair in options.swap)
    unknown = set(swaps) - set(design["files"])
    if unknown:
        sys.exit("bench_runs: %s not among the design's files" % " ".join(sorted(unknown)))
    sources = options.models + [swaps.get(path, path) for path in design["files"]]
    sources += bench["files"] + options.add
    for path in sources + [options.cells]:
        if not os.path.isfile(path):
            sys.exit("bench_runs: no file %s" % path)
    period = design["clocks"][0]["period_ns"]
    defines = ["+define+%s" % name for name in design.get("defines", []) + bench.get("defines", [])]

    names = []
    os.makedirs(options.out, exist_ok=True)
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        if options.only and name != options.only:
            continue
        lines = defines + sources + ["-v", options.cells] + plusargs.split() + ["+period_ns=%s" % period]
        with open(os.path.join(options.out, name + ".f"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        names.append(name)
    if not names:
        sys.exit("bench_runs: no run named %s" % options.only)
    print(" ".join(names))


def judge(options):
    try:
        with open(options.log) as handle:
            lines = handle.read().splitlines()
    except OSError:
        sys.exit("bench_runs: no log %s" % options.log)
    problems = []
    if options.status != 0:
        problems.append("exit %d" % options.status)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        problems.append("no BENCH PASS, or a BENCH FAIL")
    for check in CHECKS:
        if not any(line.startswith(check + ": ") for line in lines):
            problems.append("no line from %s" % check)
        if any(line.startswith(check + ": failed") for line in lines):
            problems.append("%s failed" % check)
    if not any(line.startswith(DUTY) for line in lines):
        problems.append("no gate duty line")

    name = options.log
    if options.fails:
        # A broken copy passes only when the named check failed on it
        if any(line.startswith(options.fails + ": failed") for line in lines):
            print("%s: failed in %s as expected" % (name, options.fails))
            return 0
        print("%s: %s did not catch the broken copy" % (name, options.fails))
        return 1
    memories = []
    for line in lines:
        match = SRAM_LINE.match(line)
        if match:
            memories.append((int(match.group(1)), int(match.group(2))))
        elif line.startswith(CHECKS):
            print("%s: %s" % (name, line))
    if memories:
        print("%s: feu_tb_sram_checks: %d macros clocked in %d cycles, %d of them without an access" %
              (name, len(memories), sum(clocked for clocked, _ in memories), sum(idle for _, idle in memories)))
    if problems:
        print("%s: FAIL, %s" % (name, "; ".join(problems)))
        return 1
    print("%s: PASS" % name)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("lists")
    lists.add_argument("--design", required=True)
    lists.add_argument("--out", required=True)
    lists.add_argument("--models", nargs="+", required=True)
    lists.add_argument("--cells", required=True)
    lists.add_argument("--add", nargs="*", default=[])
    lists.add_argument("--swap", nargs="*", default=[])
    lists.add_argument("--only", default="")
    top = commands.add_parser("top")
    top.add_argument("--design", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("log")
    verdict.add_argument("status", type=int)
    verdict.add_argument("--fails", choices=CHECKS)
    options = parser.parse_args()
    if options.command == "lists":
        write_lists(options)
        return 0
    if options.command == "top":
        with open(options.design) as handle:
            print(json.load(handle)["bench"]["top"])
        return 0
    return judge(options)


if __name__ == "__main__":
    sys.exit(main())
