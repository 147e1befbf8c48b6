#!/usr/bin/env python3
"""Copy a layout netlist into a form that Verilator compiles."""

import argparse
import fnmatch
import re
import sys

# Cells without pins: fillers, taps and decaps
EMPTY_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
DECLARATION = re.compile(r"\s*(wire|input|output|inout)\b(\s*\[[^]]*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "endmodule", "reg", "supply0", "supply1"}


def statements(lines):
    """Yield (first line index, lines) of each instance statement, and other lines alone."""
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and match.group(1) not in KEYWORDS:
            start = index
            while not lines[index].rstrip().endswith(");"):
                index += 1
            yield match, lines[start:index + 1]
        else:
            yield None, lines[index:index + 1]
        index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--open-gates", metavar="LIST",
                        help="file of instance patterns, one a line, of clock gates whose ENA is tied high")
    args = parser.parse_args()

    with open(args.netlist) as file:
        lines = file.read().split("\n")

    patterns = []
    if args.open_gates:
        with open(args.open_gates) as file:
            patterns = [line.split("#")[0].strip() for line in file]
        patterns = [pattern for pattern in patterns if pattern]
        if not patterns:
            sys.exit(f"{args.open_gates} names no clock gate")

    nets = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            nets.add(match.group(3).lstrip("\\"))

    # Instances named like a net
    # OpenROAD may name a clock buffer after the net it drives, which Verilog
    # forbids in one scope and Verilator refuses, so such an instance is renamed.
    out = []
    renamed = dropped = 0
    opened = []
    matched = set()
    for match, block in statements(lines):
        if match is None:
            out.extend(block)
            continue
        cell, name = match.group(1), match.group(2)
        if EMPTY_CELL.match(cell):
            dropped += 1
            continue
        bare = name.lstrip("\\")
        if bare in nets:
            block[0] = block[0].replace(name, f"\\{bare}__cell", 1)
            renamed += 1
        hits = [pattern for pattern in patterns if fnmatch.fnmatchcase(bare, pattern)]
        if hits:
            text = "\n".join(block)
            text, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b1)", text)
            if count != 1:
                sys.exit(f"{bare} ({cell}) has no ENA pin")
            block = text.split("\n")
            opened.append(bare)
            matched.update(hits)
        out.extend(block)

    missing = [pattern for pattern in patterns if pattern not in matched]
    if missing:
        sys.exit(f"no clock gate in {args.netlist} matches {' '.join(missing)}")

    with open(args.output, "w") as file:
        file.write("\n".join(out))
    print(f"{args.output}: {renamed} instances renamed, {dropped} empty cells dropped, "
          f"{len(opened)} clock gates tied open")


if __name__ == "__main__":
    main()
