#!/usr/bin/env python3
"""Spare map with the spare cells that the metal-only change uses."""

import argparse
import csv
import os
import sys

MAP_HEADER = ["group", "cell", "master", "x_um", "y_um", "group_x_um", "group_y_um"]
USED_HEADER = ["cell", "group", "role", "master", "use"]


def read(path, header):
    try:
        with open(path, newline="") as file:
            rows = list(csv.reader(file))
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error.strerror}")
    if not rows or rows[0] != header:
        found = ",".join(rows[0]) if rows else "nothing"
        sys.exit(f"FAIL  {path} starts with {found}, not {','.join(header)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            sys.exit(f"FAIL  {path} row {number} has {len(row)} fields, not {len(header)}")
    return [dict(zip(header, row)) for row in rows[1:]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="spare map of the layout")
    parser.add_argument("used", help="spares_used.csv of the change")
    parser.add_argument("output", help="spare map with a used column")
    args = parser.parse_args()

    spares = read(args.map, MAP_HEADER)
    used = read(args.used, USED_HEADER)
    by_cell = {spare["cell"]: spare for spare in spares}
    if not by_cell:
        sys.exit(f"FAIL  {args.map} holds no spare cells")

    # Every listed cell must be a spare of this layout, listed once, with
    # the group and master that the layout gives it.
    faults = []
    uses = {}
    seen = set()
    for entry in used:
        cell = entry["cell"]
        spare = by_cell.get(cell)
        if spare is None:
            faults.append(f"{cell} is not in the spare map")
        elif cell in seen:
            faults.append(f"{cell} is listed twice")
        elif entry["group"] != spare["group"]:
            faults.append(f"{cell} is listed in group {entry['group']}, and placed in {spare['group']}")
        elif cell != f"{spare['group']}_{entry['role']}":
            faults.append(f"{cell} is listed with the role {entry['role']}")
        elif entry["master"] != spare["master"]:
            faults.append(f"{cell} is listed as {entry['master']}, and placed as {spare['master']}")
        elif not entry["use"].strip():
            faults.append(f"{cell} is listed without a use")
        else:
            uses[cell] = entry["use"].strip()
        seen.add(cell)
    if faults:
        for fault in faults:
            print(f"FAIL  {fault} ({args.used})")
        sys.exit(1)

    # Written whole and then renamed, so that a failed run leaves no map
    partial = args.output + ".new"
    with open(partial, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(MAP_HEADER + ["used"])
        for spare in spares:
            writer.writerow([spare[column] for column in MAP_HEADER] + [uses.get(spare["cell"], "")])
    os.replace(partial, args.output)
    groups = {by_cell[cell]["group"] for cell in uses}
    print(f"{len(uses)} of {len(spares)} spare cells marked used, in {len(groups)} groups, written to {args.output}")


if __name__ == "__main__":
    main()
