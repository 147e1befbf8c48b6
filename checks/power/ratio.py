#!/usr/bin/env python3
"""Ratio of idle to full-load standard-cell power, from two power logs."""

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"(?:\s+[\d.]+%)?\s*$")


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def read_power(source):
    """Groups of the power report of one run (LOG:NAME), each as {column: watts}."""
    path, _, name = source.rpartition(":")
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = re.search(rf"^POWER report {re.escape(name)}$", text, re.M)
    if not found:
        fail(f"{path} holds no power report of the {name} run")
    start = found.end()
    groups = {}
    for line in text[start:].splitlines():
        match = ROW.match(line)
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = dict(zip(COLUMNS, map(float, match.groups()[1:])))
        if match and match.group(1) == "Total":
            break
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path}: no {', '.join(missing)} row in the power report")
    cells = {column: groups["Total"][column] - groups["Macro"][column] - groups["Pad"][column]
             for column in COLUMNS}
    if cells["total"] <= 0:
        fail(f"{path}: standard-cell power is {cells['total']:.3e} W")
    return {"groups": groups, "cells": cells, "annotation": annotation(text[start:], path)}


def annotation(text, path):
    """Annotated and unannotated pins of the activity file."""
    match = re.search(r"^\s*(?:vcd|saif)\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", text, re.M)
    if not match or not unannotated:
        fail(f"{path}: no activity annotation summary")
    return int(match.group(1)), int(unannotated.group(1))


def milliwatts(watts):
    return f"{watts * 1e3:9.3f}"


def table(runs):
    lines = [f"{'':28}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}  (mW)"]
    for name, power in runs:
        cells = power["cells"]
        lines.append(f"{name + ', standard cells':28}" + "".join(f" {milliwatts(cells[column])}" for column in COLUMNS))
        clock = power["groups"]["Clock"]
        lines.append(f"{'  of which clock tree':28}" + "".join(f" {milliwatts(clock[column])}" for column in COLUMNS))
        macro = power["groups"]["Macro"]
        lines.append(f"{name + ', register files':28}" + "".join(f" {milliwatts(macro[column])}" for column in COLUMNS))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("idle", help="power log and run, as LOG:NAME")
    parser.add_argument("workload", help="power log and run, as LOG:NAME")
    parser.add_argument("--limit", type=float, required=True, help="highest ratio in percent")
    parser.add_argument("--full-limit", type=float, help="highest full-load standard-cell power in mW")
    parser.add_argument("--report", help="file to write the summary to")
    parser.add_argument("--note", action="append", default=[], help="line to add to the report")
    args = parser.parse_args()

    idle = read_power(args.idle)
    workload = read_power(args.workload)

    # An activity file that names few of the netlist's pins leaves the rest at
    # the default activity, which is no measurement.
    notes = list(args.note)
    for name, power in (("idle", idle), ("workload", workload)):
        annotated, unannotated = power["annotation"]
        share = annotated / max(annotated + unannotated, 1)
        notes.append(f"{name} activity: {annotated} pins annotated, {unannotated} not ({100 * share:.1f}%)")
        if share < 0.9:
            print("\n".join(notes))
            fail(f"the {name} activity annotates only {100 * share:.1f}% of the pins")

    ratio = 100 * idle["cells"]["total"] / workload["cells"]["total"]
    lines = table((("idle", idle), ("workload", workload)))
    for name, power in (("idle", idle), ("workload", workload)):
        share = 100 * power["groups"]["Clock"]["total"] / power["cells"]["total"]
        lines.append(f"clock tree share of {name} standard-cell power: {share:.1f}%")
    lines.append(f"idle / full-load standard-cell power: {ratio:.2f}% (limit {args.limit:g}%)")
    failures = []
    if ratio > args.limit:
        failures.append(f"POWER FAIL: idle power is {ratio:.2f}% of full load, above {args.limit:g}%")
    if args.full_limit is not None:
        full = 1e3 * workload["cells"]["total"]
        lines.append(f"full-load standard-cell power: {full:.2f} mW (limit {args.full_limit:g} mW)")
        if full > args.full_limit:
            failures.append(f"POWER FAIL: full-load standard-cell power is {full:.2f} mW, above {args.full_limit:g} mW")
    lines.extend(failures or ["POWER PASS"])

    text = "\n".join(notes + [""] + lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as file:
            file.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
