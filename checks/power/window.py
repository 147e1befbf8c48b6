#!/usr/bin/env python3
"""Power windows from the bench's figures."""

import argparse
import re
import sys
import tomllib


def figures(path):
    values = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"FIGURE (\w+) ([-+\d.eE]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def need(values, name, path):
    if name not in values:
        sys.exit(f"{path} gives no FIGURE {name}")
    return values[name]


def windows(args):
    """Print the workload window and an equally long one in the idle run."""
    with open(args.config, "rb") as file:
        power = tomllib.load(file).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        sys.exit(f"{args.config} names no power window (from_ns and to_ns under [power])")
    workload = figures(args.workload)
    idle = figures(args.idle)
    start = need(workload, power["from_ns"], args.workload)
    end = need(workload, power["to_ns"], args.workload)
    idle_start = need(idle, "idle_from_ns", args.idle)
    idle_end = need(idle, "idle_to_ns", args.idle)
    length = end - start
    if length <= 0:
        sys.exit(f"workload window {start} to {end} ns is empty")
    if idle_start + length > idle_end:
        sys.exit(f"the idle run's {idle_end - idle_start:.1f} ns of idle flits are shorter "
                 f"than the {length:.1f} ns workload window")
    print(f"workload {start:.1f} {end:.1f}")
    print(f"idle {idle_start:.1f} {idle_start + length:.1f}")


def check(args):
    """The run reproduces the window it was dumped for."""
    values = figures(args.log)
    with open(args.log) as file:
        text = file.read()
    if not re.search(r"^BENCH PASS\s*$", text, re.M) and not args.any_verdict:
        sys.exit(f"{args.log}: the bench did not pass")
    start = need(values, args.start_figure, args.log)
    if abs(start - args.start) > 0.05:
        sys.exit(f"{args.log}: {args.start_figure} is {start}, the dump started at {args.start}")
    match = re.search(r"^POWER dump from ([\d.]+) ns", text, re.M)
    if not match:
        sys.exit(f"{args.log}: the activity dump never started")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("windows")
    command.add_argument("workload")
    command.add_argument("idle")
    command.add_argument("--config", required=True, help="sign-off configuration with the [power] window")
    command.set_defaults(run=windows)

    command = commands.add_parser("check")
    command.add_argument("log")
    command.add_argument("start_figure")
    command.add_argument("start", type=float)
    command.add_argument("--any-verdict", action="store_true")
    command.set_defaults(run=check)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
