#!/usr/bin/env python3
"""Bad netlist for the scan check: chains 2 and 5 swap halves at their middle flops."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import scan_chains  # noqa: E402

SWAPPED = (2, 5)


def middle_flop(netlist, chain):
    found, reason = scan_chains.trace(netlist, chain, {})
    if not found:
        raise SystemExit(f"chain {chain} not traced: {reason}")
    return found["elements"][len(found["elements"]) // 2]


def reconnect(text, cell, instance, net):
    found = re.search(r"\n\s*" + re.escape(cell) + r"\s+" + re.escape(instance) + r"\s+\(", text)
    if not found:
        raise SystemExit(f"no instance {instance}")
    start = found.start()
    end = text.find(";", start)
    # An escaped name ends at white space.
    statement, count = re.subn(r"\.SI\(([^()]*)\)", lambda _: f".SI({net} )", text[start:end])
    if count != 1:
        raise SystemExit(f"{instance} has {count} SI pins")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    paths = []
    for pattern in args.models:
        paths += glob.glob(pattern)
    netlist = scan_chains.Netlist(args.netlist, scan_chains.model_outputs(paths))
    first, second = (middle_flop(netlist, chain) for chain in SWAPPED)
    first_net = netlist.single(first, "SI")
    second_net = netlist.single(second, "SI")

    text = reconnect(netlist.text, netlist.cells[first], first, second_net)
    text = reconnect(text, netlist.cells[second], second, first_net)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"{first}.SI on {second_net}, {second}.SI on {first_net}")


if __name__ == "__main__":
    main()
