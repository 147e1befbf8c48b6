#!/usr/bin/env python3
"""Activity of every pin of a netlist over one window, as SAIF, from a dump of its nets.

The power tool reads a dump by pin names, and the simulator dumps only some
cells' ports, under codes that several names share. So the nets are counted
here and each count is written on every pin that the net connects.
"""

import argparse
import re
import sys

SCALE = {"1fs": 1e-6, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "endmodule", "reg"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits_of(expression):
    """Net names of a connection, most significant first; constants give None."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in re.split(r",\s*", expression[1:-1].strip()) if part]
        return [bit for part in parts for bit in bits_of(part)]
    if not expression or re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", expression):
        return [None]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*(\d+)\s*\])?", expression)
    if not match:
        sys.exit(f"connection not understood: {expression}")
    name = plain(match.group(1))
    return [f"{name}[{match.group(3)}]" if match.group(2) else name]


def read_netlist(path):
    """Ports of the top module, and the instance pins on each net."""
    with open(path) as file:
        text = file.read()
    ports = []
    pins = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(" + IDENTIFIER + ")", statement)
        if match:
            name = plain(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                ports.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.append(name)
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        instance = plain(match.group(2))
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match.group(3), re.S):
            bits = bits_of(expression)
            for index, net in enumerate(bits):
                if net is None:
                    continue
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                pins.setdefault(net, []).append((instance, name))
    for port in ports:
        pins.setdefault(port, [])
    return ports, pins


def count(path, scope, start_ns, end_ns):
    """Time high and changes of each net bit of the scope within the window."""
    target = scope.split("/")
    unit = None
    path_now = []
    names = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                if len(words) < 3 or words[1] not in SCALE:
                    sys.exit(f"{path}: unknown timescale in {line.strip()}")
                unit = SCALE[words[1]]
            elif words[0] == "$scope":
                path_now.append(words[2])
            elif words[0] == "$upscope":
                path_now.pop()
            elif words[0] == "$var" and path_now == target:
                width, code, name = int(words[2]), words[3], words[4]
                low = 0
                found = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5]) if len(words) > 6 else None
                if found:
                    low = int(found.group(2) or found.group(1))
                bits = [name] if width == 1 and not found else [f"{name}[{low + index}]" for index in range(width)]
                names.setdefault(code, []).append(bits)
            elif words[0] == "$enddefinitions":
                break
        if unit is None or not names:
            sys.exit(f"{path} has no timescale or no nets in scope {scope}")
        start = round(start_ns / unit)
        end = round(end_ns / unit)

        # Per code and bit: value, time of last change, time high, changes
        state = {code: [[None, start, 0, 0] for _ in lists[0]] for code, lists in names.items()}
        time = None
        for line in source:
            head = line[0:1]
            if head == "#":
                time = int(line[1:])
                if time > end:
                    break
                continue
            if head in "01xzXZ":
                code, value = line[1:].strip(), head
            elif head in "bB":
                value, code = line[1:].split()
            else:
                continue
            bits = state.get(code)
            if bits is None:
                continue
            if time is None or time < start:
                sys.exit(f"{path}: a change at {time} comes before the window's start")
            value = value.rjust(len(bits), "0")[-len(bits):]
            for index, bit in enumerate(reversed(value)):
                entry = bits[index]
                if entry[0] == bit:
                    continue
                if entry[0] == "1":
                    entry[2] += time - entry[1]
                if entry[0] is not None:
                    entry[3] += 1
                entry[0], entry[1] = bit, time
        if time is None or time < end:
            sys.exit(f"{path} ends before the window's end at {end_ns} ns")
        if any(entry[0] is None for bits in state.values() for entry in bits):
            sys.exit(f"{path}: some nets have no value at the window's start")

    activity = {}
    for code, lists in names.items():
        for bits in lists:
            for index, name in enumerate(bits):
                value, since, high, changes = state[code][index]
                high += end - since if value == "1" else 0
                activity[name] = (end - start - high, high, changes)
    return unit, end - start, activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("start", type=float, help="window start in ns")
    parser.add_argument("end", type=float, help="window end in ns")
    parser.add_argument("--scope", required=True, help="the block's instance in the dump, as top/instance")
    args = parser.parse_args()

    ports, pins = read_netlist(args.netlist)
    unit, duration, activity = count(args.vcd, args.scope, args.start, args.end)

    # Every net of the netlist must be in the dump, or its pins would keep a
    # default activity.
    missing = [net for net in pins if net not in activity]
    if missing:
        sys.exit(f"{len(missing)} nets of {args.netlist} are not in {args.vcd}, such as {' '.join(missing[:5])}")

    instances = {}
    for net, connected in pins.items():
        for instance, pin in connected:
            instances.setdefault(instance, []).append((pin, activity[net]))

    def entry(name, values):
        low, high, changes = values
        return f"({name} (T0 {low}) (T1 {high}) (TX 0) (TC {changes}))"

    scope = args.scope.split("/")
    with open(args.output, "w") as file:
        file.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        file.write(f"(TIMESCALE 1 {'ps' if unit == 1e-3 else 'ns'})\n(DURATION {duration})\n")
        for name in scope:
            file.write(f"(INSTANCE {name}\n")
        file.write("(NET\n")
        file.writelines(entry(port, activity[port]) + "\n" for port in ports)
        file.write(")\n")
        for instance, entries in instances.items():
            file.write(f"(INSTANCE {instance}\n(NET\n")
            file.writelines(entry(pin, values) + "\n" for pin, values in entries)
            file.write("))\n")
        file.write(")" * len(scope) + "\n)\n")
    pin_count = sum(len(entries) for entries in instances.values())
    print(f"{args.output}: {pin_count} pins of {len(instances)} instances and {len(ports)} ports, "
          f"{args.start} to {args.end} ns")


if __name__ == "__main__":
    main()
