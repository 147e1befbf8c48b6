#!/usr/bin/env python3
"""Make one output's late clock-to-output arc slower in a copy of a Liberty model."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", default="io_valid")
    parser.add_argument("--add", type=float, default=20.0, help="delay added to every table entry, in the model's unit")
    args = parser.parse_args()

    with open(args.model) as file:
        lines = file.read().split("\n")

    # The pin's timing groups, and among them the late arc: the early one
    # carries an sdf_cond, and a hold check at the top reads only that one.
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{'), None)
    if start is None:
        sys.exit(f"{args.model} has no pin {args.pin}")
    depth = 0
    groups = []
    for index in range(start, len(lines)):
        line = lines[index]
        if depth == 1 and line.strip() == "timing() {":
            groups.append([index, None])
        depth += line.count("{") - line.count("}")
        if depth == 1 and groups and groups[-1][1] is None and line.strip() == "}":
            groups[-1][1] = index
        if depth == 0:
            break
    late = [(first, last) for first, last in groups
            if last is not None and not any("sdf_cond" in lines[index] for index in range(first, last))]
    if len(late) != 1:
        sys.exit(f"{args.pin} has {len(late)} clock-to-output arcs without an sdf_cond, not one")

    first, last = late[0]
    edited = 0
    table = False
    for index in range(first, last):
        stripped = lines[index].strip()
        if re.match(r"cell_(rise|fall)\s*\(", stripped):
            table = True
        elif re.match(r"\w+\s*\(", stripped) and not stripped.startswith("values"):
            table = False
        if table and (stripped.startswith("values") or stripped.startswith('"')):
            def later(match):
                return f"{float(match.group(0)) + args.add:.2f}"
            text, count = re.subn(r'(?<=[(",])' + NUMBER.pattern + r'(?=[",)])', later, lines[index])
            lines[index] = text
            edited += count
    if edited == 0:
        sys.exit(f"no delay table of {args.pin}'s late arc was found")

    with open(args.output, "w") as file:
        file.write("\n".join(lines))
    print(f"{args.output}: {edited} delays of {args.pin}'s late arc made {args.add:g} later")


if __name__ == "__main__":
    main()
