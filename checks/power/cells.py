#!/usr/bin/env python3
"""Write two-state Verilog models of the standard cells from their Liberty functions."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def cells_of(text):
    """Yield a dict for each cell: pins, ff, latch and clock gate kind."""
    cell = pin = group = None
    stack = []
    for line in text.split("\n"):
        match = GROUP.match(line)
        if match:
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"name": name, "pins": {}, "state": [], "gate": None}
            elif cell and kind == "pin" and len(stack) == 3:
                pin = cell["pins"].setdefault(name, {})
            elif cell and kind in ("ff", "latch") and len(stack) == 3:
                names = [part.strip() for part in name.split(",")]
                group = {"kind": kind, "names": names}
                cell["state"].append(group)
            if line.rstrip().endswith("}"):
                stack.pop()
            continue
        if "}" in line and "{" not in line:
            for _ in range(line.count("}")):
                kind = stack.pop() if stack else None
                if kind == "cell" and len(stack) == 1:
                    yield cell
                    cell = None
                elif kind == "pin":
                    pin = None
                elif kind in ("ff", "latch"):
                    group = None
            continue
        match = ATTRIBUTE.match(line)
        if not match or cell is None:
            continue
        key, value = match.group(1), match.group(2).strip()
        depth = len(stack)
        if depth == 2 and key == "clock_gating_integrated_cell":
            cell["gate"] = value
        elif depth == 3 and pin is not None and key in ("direction", "function", "state_function"):
            pin[key] = value
        elif depth == 3 and group is not None:
            group[key] = value


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text in ("0", "1"):
        return f"1'b{text}"
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"unsupported function {function}")
    return text


def edge(signal):
    """Event of a clock, or of a clear or preset, that is active when signal is true."""
    signal = signal.replace(" ", "")
    if re.fullmatch(r"\w+", signal):
        return "posedge", signal
    match = re.fullmatch(r"!\(?(\w+)\)?", signal)
    if match:
        return "negedge", match.group(1)
    raise ValueError(f"unsupported clock, clear or preset {signal}")


def model(cell):
    pins = cell["pins"]
    ports = [name for name, pin in pins.items() if pin.get("direction") in ("input", "output")]
    body = []
    for name, pin in pins.items():
        direction = pin.get("direction")
        if direction in ("input", "output"):
            body.append(f"  {direction} {name};")
        elif direction == "internal":
            body.append(f"  reg {name};")

    # Clock gates
    # The enable latch is open while the clock is low, so the gated clock
    # follows the clock only in cycles whose enable was high at the rising edge.
    if cell["gate"]:
        if not cell["gate"].startswith("latch_posedge"):
            raise ValueError(f"unsupported clock gate {cell['gate']}")
        enables = [name for name, pin in pins.items() if name in ("ENA", "SE") and pin.get("direction") == "input"]
        body.append(f"  always_latch if (!CLK) IQ = {' | '.join(enables)};")
        for name, pin in pins.items():
            if pin.get("direction") == "output":
                body.append(f"  assign {name} = {expression(pin['state_function'])};")
        return ports, body

    for group in cell["state"]:
        state, inverse = group["names"][0], group["names"][1] if len(group["names"]) > 1 else None
        body.append(f"  reg {state};")
        if group["kind"] == "ff":
            level, clock = edge(group["clocked_on"])
            events = [f"{level} {clock}"]
            clear = group.get("clear")
            preset = group.get("preset")
            for term in (clear, preset):
                if term:
                    events.append(" ".join(edge(term)))
            body.append(f"  always @({' or '.join(events)})")
            branch = "if"
            for term, value in ((clear, "1'b0"), (preset, "1'b1")):
                if term:
                    body.append(f"    {branch} ({expression(term)}) {state} <= {value};")
                    branch = "else if"
            prefix = "else " if branch != "if" else ""
            body.append(f"    {prefix}{state} <= {expression(group['next_state'])};")
        else:
            body.append(f"  always_latch if ({expression(group['enable'])}) {state} = {expression(group['data_in'])};")
        if inverse:
            body.append(f"  wire {inverse} = ~{state};")

    for name, pin in pins.items():
        if pin.get("direction") == "output":
            if "function" not in pin:
                raise ValueError(f"output {name} has no function")
            body.append(f"  assign {name} = {expression(pin['function'])};")
    return ports, body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    seen = set()
    modules = []
    skipped = []
    for path in args.libs:
        for cell in cells_of(read_text(path)):
            if cell["name"] in seen:
                continue
            seen.add(cell["name"])
            try:
                ports, body = model(cell)
            except (KeyError, ValueError) as error:
                skipped.append(f"{cell['name']} ({error})")
                continue
            modules.append(f"module {cell['name']} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule\n")

    if not modules:
        sys.exit("no cell models written")
    with open(args.output, "w") as file:
        file.write("// Generated by checks/power/cells.py from the typical Liberty files\n")
        file.write("`timescale 1ns/1ps\n\n")
        file.write("\n".join(modules))
    print(f"{args.output}: {len(modules)} cells")
    for name in skipped:
        print(f"  no model for {name}")


if __name__ == "__main__":
    main()
