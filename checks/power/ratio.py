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


# Rows of the table by unit and clock tree part, in the order printed
ROWS = (
    ("u_ingress", "u_ingress"), ("u_decode", "u_decode"), ("u_reasm", "u_reasm"),
    ("u_queue0", "u_queue0"), ("u_queue1", "u_queue1"), ("u_egress", "u_egress"),
    ("u_regs", "u_regs"), ("u_reg_bank", "u_reg_bank"), ("register_files", "register files"),
    ("other", "other"), ("physical", "fillers, decaps, taps"),
    ("lclk_trunk", "lclk trunk"), ("lclk_root", "lclk root cluster"),
    ("lclk_ingress", "lclk ingress branch"), ("lclk_regbank", "lclk register block gates"),
    ("lclk_decode", "lclk decode gate tree"),
    ("lclk_reasm", "lclk reasm gate tree"), ("lclk_qw0", "lclk qw0 gate tree"),
    ("lclk_qw1", "lclk qw1 gate tree"), ("lclk_egress", "lclk egress gate tree"),
    ("mclk0", "mclk0 tree"), ("mclk1", "mclk1 tree"), ("fclk", "fclk tree"),
)
CLOCK_ROWS = {key for key, _ in ROWS if key.startswith(("lclk", "mclk", "fclk"))}

# The cells' powers are printed to 7 digits, so their sum may stray from the
# report's total by rounding only.
SUM_TOLERANCE = 1e-4


def read_classes(path):
    """Row of every cell, from the classification of the layout."""
    rows = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if len(words) != 2:
                    fail(f"{path}:{number}: unparsed line '{line.strip()}'")
                name, row = words
                if row not in dict(ROWS):
                    fail(f"{path}:{number}: {name} is in no row of the table ({row})")
                if name in rows:
                    fail(f"{path}:{number}: {name} is classed twice")
                rows[name] = row
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} classes no cell")
    return rows


def read_cells(path, classes):
    """Total power of each row over one run, from the power of every cell."""
    sums = {key: 0.0 for key, _ in ROWS}
    counts = {key: 0 for key, _ in ROWS}
    seen = set()
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                try:
                    name, values = words[0], [float(word) for word in words[1:]]
                    if len(values) != 4:
                        raise ValueError
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed line '{line.strip()}'")
                if name not in classes:
                    fail(f"{path}:{number}: {name} has no row")
                if name in seen:
                    fail(f"{path}:{number}: {name} is listed twice")
                seen.add(name)
                sums[classes[name]] += values[3]
                counts[classes[name]] += 1
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    missing = sorted(set(classes) - seen)
    if missing:
        fail(f"{path} gives no power for {len(missing)} cells, such as {' '.join(missing[:3])}")
    return sums, counts


def breakdown(runs, classes):
    """Table by unit and clock tree part, and the faults of its sums."""
    lines = [f"{'by unit and clock tree part':28}{'cells':>8}" + "".join(f"{name:>10}" for name, _, _ in runs) + "  (mW)"]
    faults = []
    sums = {}
    counts = None
    for name, power, path in runs:
        sums[name], counts = read_cells(path, classes)
    for key, label in ROWS:
        lines.append(f"{label:28}{counts[key]:8d}" + "".join(f" {milliwatts(sums[name][key])}" for name, _, _ in runs))
    for part, keys in (("standard cells", [key for key, _ in ROWS if key != "register_files"]),
                       ("  of which clock tree cells", sorted(CLOCK_ROWS))):
        lines.append(f"{part:28}{sum(counts[key] for key in keys):8d}"
                     + "".join(f" {milliwatts(sum(sums[name][key] for key in keys))}" for name, _, _ in runs))
    for name, power, _ in runs:
        total = sum(sums[name].values())
        for label, rows, reported in (("all rows sum", sums[name].values(), power["groups"]["Total"]["total"]),
                                      ("the standard-cell rows sum",
                                       [value for key, value in sums[name].items() if key != "register_files"],
                                       power["cells"]["total"]),
                                      ("the register file row sums", [sums[name]["register_files"]],
                                       power["groups"]["Macro"]["total"])):
            measured = sum(rows)
            if abs(measured - reported) > SUM_TOLERANCE * max(abs(total), 1e-12):
                faults.append(f"POWER FAIL: {name}: {label} to {1e3 * measured:.4f} mW, "
                              f"the power report gives {1e3 * reported:.4f} mW")
    if not faults:
        totals = ", ".join(f"{name} {1e3 * sum(sums[name].values()):.3f} mW" for name, _, _ in runs)
        lines.append(f"each cell in one row, and the rows sum to the power report's totals ({totals})")
    return lines, faults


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
    parser.add_argument("--classes", help="row of every cell, for the table by unit and clock tree part")
    parser.add_argument("--cells", nargs=2, action="append", default=[], metavar=("RUN", "FILE"),
                        help="power of every cell over the idle or workload run")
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
    if args.classes:
        cells = dict(args.cells)
        if sorted(cells) != ["idle", "workload"]:
            fail("the table by unit needs the cells of the idle and the workload run")
        rows, faults = breakdown((("idle", idle, cells["idle"]), ("workload", workload, cells["workload"])),
                                 read_classes(args.classes))
        lines = rows + [""] + lines
        failures.extend(faults)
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
