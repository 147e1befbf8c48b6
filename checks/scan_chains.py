#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced back from each scan output."""

import argparse
import glob
import re

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^D([HL])Lx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

# Times in quarters of the shift period: a rising edge at 4k, a falling one at
# 4k+2. Inputs are driven and outputs sampled at 4k+1.
CLOCK_TO_OUTPUT = 0.1
DRIVE = 1


def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = set()
            for decl in re.finditer(r"\boutput\b([^;)]*)", body):
                for item in decl.group(1).split(","):
                    item = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", item).split()
                    if item and re.fullmatch(r"\w+", item[-1]):
                        pins.add(item[-1])
            outputs[name] = pins
    return outputs


NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"


def net_names(expression):
    return [name.strip() for name in re.findall(NAME, expression)]


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        if not re.search(r"\bendmodule\s*$", text):
            raise SystemExit(f"scan_chains: {path} does not end its module")
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.alias = {}
        self.inputs = set()
        self.outputs = set()
        self.unknown_cells = set()
        self.wires = set()
        self.text = text

        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "wire":
                self.wires.update(net_names(re.sub(r"\[\d+:\d+\]", " ", statement[4:])))
                continue
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output"):
                found = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                ports = self.inputs if found.group(1) == "input" else self.outputs
                for name in found.group(5).split(","):
                    name = name.strip()
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{bit}]")
                    else:
                        ports.add(name)
                continue
            if head == "assign":
                found = re.match(r"assign\s+(" + NAME + r")\s*=\s*(" + NAME + r"|\d+'[bh]\w+)\s*$", statement, re.S)
                if not found:
                    raise SystemExit(f"scan_chains: cannot read '{statement[:80]}'")
                self.alias[found.group(1).strip()] = found.group(2).strip()
                continue
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise SystemExit(f"scan_chains: cannot read '{statement[:80]}'")
            cell, instance, body = found.groups()
            self.cells[instance] = cell
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                pins[pin] = net_names(expression)
            self.pins[instance] = pins
            cell_outputs = outputs.get(FLAVOUR.sub("_ASAP7_75t_R", cell))
            if cell_outputs is None:
                self.unknown_cells.add(cell)
                continue
            for pin, nets in pins.items():
                if pin in cell_outputs:
                    for net in nets:
                        self.drivers.setdefault(net, []).append((instance, pin))

    def simulation_text(self):
        """The netlist without fill, decap and tap cells, and with each
        instance that shares a net's name renamed."""
        text = re.sub(r"\n\s*" + PHYSICAL.pattern + r"\w*\s+\S+\s*\(\s*\);", "", self.text)
        for name in sorted(self.wires & set(self.cells)):
            renamed = name + "_cell"
            pattern = r"(\n\s*" + re.escape(self.cells[name]) + r"\s+)" + re.escape(name) + r"(\s+\()"
            text, count = re.subn(pattern, lambda found: found.group(1) + renamed + found.group(2), text)
            if count != 1:
                raise SystemExit(f"scan_chains: cannot rename instance {name}")
        return text

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def driver(self, net):
        net = self.resolve(net)
        if net in self.inputs:
            return ("port", net)
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return ("none" if not drivers else "many", net)
        return ("cell",) + drivers[0]

    def single(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def base_cell(cell):
    return FLAVOUR.sub("", cell)


def clock_source(netlist, net, memo):
    """Clock port reaching a net, and whether the path inverts it."""
    start = netlist.resolve(net)
    if start in memo:
        return memo[start]
    inverted = False
    port = None
    for _ in range(200):
        kind, *where = netlist.driver(net)
        if kind == "port":
            port = where[0]
            break
        if kind != "cell":
            break
        instance, pin = where
        cell = base_cell(netlist.cells[instance])
        if BUFFER.match(cell):
            net = netlist.single(instance, "A")
        elif INVERTER.match(cell):
            net = netlist.single(instance, "A")
            inverted = not inverted
        elif CLOCK_GATE.match(cell):
            net = netlist.single(instance, "CLK")
        else:
            break
        if net is None:
            break
    memo[start] = (port, inverted) if port else (None, False)
    return memo[start]


def next_edge(time, falling):
    phase = 2 if falling else 0
    edge = 4 * int(time // 4) + phase
    while edge <= time:
        edge += 4
    return edge


def trace(netlist, chain, memo):
    """Elements of one chain from scan_in to scan_out, or a reason why not."""
    output = f"scan_out[{chain}]"
    if output not in netlist.outputs:
        return None, f"no port {output}"
    net = output
    elements = []
    inverted = False
    seen = set()
    while True:
        net = netlist.resolve(net)
        if net in seen:
            return None, f"loop at net {net}"
        seen.add(net)
        kind, *where = netlist.driver(net)
        if kind == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", where[0])
            if not match:
                return None, f"reaches port {where[0]}"
            source = int(match.group(1))
            break
        if kind == "none":
            return None, f"net {where[0]} has no driver"
        if kind == "many":
            return None, f"net {where[0]} has several drivers"
        instance, pin = where
        cell = base_cell(netlist.cells[instance])
        flop = SCAN_FLOP.match(cell)
        latch = LATCH.match(cell)
        if flop or latch:
            port, clock_inverted = clock_source(netlist, netlist.single(instance, "CLK") or "", memo)
            if port is None:
                return None, f"clock of {instance} not traced"
            low = (flop or latch).group(1) == "L"
            elements.append({
                "kind": "flop" if flop else "latch",
                "name": instance,
                "clock": port,
                "falling": low != clock_inverted,
            })
            if pin == "QN":
                inverted = not inverted
            net = netlist.single(instance, "SI" if flop else "D")
        elif BUFFER.match(cell):
            net = netlist.single(instance, "A")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = netlist.single(instance, "A")
        else:
            return None, f"passes through {netlist.cells[instance]} {instance}"
        if net is None:
            return None, f"{instance} has no single input net"

    elements.reverse()
    time = DRIVE
    for element in elements:
        if element["kind"] == "flop":
            time = next_edge(time, element["falling"]) + CLOCK_TO_OUTPUT
        else:
            # A latch is open in the half period after its opening edge.
            opening = next_edge(time - 4, element["falling"])
            if not opening <= time < opening + 2:
                time = next_edge(time, element["falling"])
            time += CLOCK_TO_OUTPUT
    sample = DRIVE
    while sample < time:
        sample += 4
    return {
        "source": source,
        "flops": sum(1 for element in elements if element["kind"] == "flop"),
        "latches": sum(1 for element in elements if element["kind"] == "latch"),
        "cycles": (sample - DRIVE) // 4,
        "inverted": inverted,
        "clocks": sorted({element["clock"] for element in elements}),
        "elements": [element["name"] for element in elements],
    }, None


def planned_clocks(path):
    clocks = {}
    text = open(path).read()
    for domain, ports in re.findall(r"set\s+scan_in\((\w+)\)\s+\{([^}]*)\}", text):
        for port in ports.split():
            clocks[int(re.fullmatch(r"scan_in\[(\d+)\]", port).group(1))] = domain
    return clocks


def chains(netlist, plan):
    memo = {}
    results = []
    for chain in range(CHAINS):
        found, reason = trace(netlist, chain, memo)
        faults = []
        if found:
            if found["source"] != chain:
                faults.append(f"fed from scan_in[{found['source']}]")
            if len(found["clocks"]) != 1:
                faults.append("clocks " + "+".join(found["clocks"]))
            elif plan.get(chain) != found["clocks"][0]:
                faults.append(f"planned on {plan.get(chain)}")
            if found["flops"] == 0:
                faults.append("no flop")
        results.append((chain, found, reason, faults))
    return results


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_include(path, results):
    def function(kind, name, values):
        lines = [f"function automatic {kind} {name}(int chain);", "  case (chain)"]
        for chain, value in enumerate(values):
            lines.append(f"    {chain}: return {value};")
        default = '""' if kind == "string" else "-1"
        lines += [f"    default: return {default};", "  endcase", "endfunction", ""]
        return lines

    cycles, flops, inverted, clocks, notes = [], [], [], [], []
    for chain, found, reason, faults in results:
        cycles.append(found["cycles"] if found else -1)
        flops.append(found["flops"] if found else -1)
        inverted.append(int(found["inverted"]) if found else 0)
        clocks.append(sv_string("+".join(found["clocks"]) if found else "?"))
        notes.append(sv_string(reason or ", ".join(faults)))

    lines = ["// Generated by checks/scan_chains.py from the netlist under test", ""]
    lines.append(f"localparam int CHAINS = {CHAINS};")
    lines.append("")
    lines += function("int", "chain_cycles", cycles)
    lines += function("int", "chain_flops", flops)
    lines += function("int", "chain_inverted", inverted)
    lines += function("string", "chain_clock", clocks)
    lines += function("string", "chain_note", notes)
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--order", help="file for each chain's flops, scan_in first")
    parser.add_argument("--simulation-netlist", help="copy of the netlist that the simulator accepts")
    args = parser.parse_args()

    paths = []
    for pattern in args.models:
        paths += glob.glob(pattern)
    netlist = Netlist(args.netlist, model_outputs(paths))
    physical = {cell for cell in netlist.unknown_cells if PHYSICAL.match(cell)}
    missing = netlist.unknown_cells - physical
    if missing:
        raise SystemExit("scan_chains: no model for " + " ".join(sorted(missing)))

    results = chains(netlist, planned_clocks(args.plan))
    write_include(args.include, results)

    for chain, found, reason, faults in results:
        if found:
            print(f"chain {chain:2d}  {'+'.join(found['clocks']):6s} {found['flops']:5d} flops"
                  f"  {found['cycles']:5d} cycles  {'inverted' if found['inverted'] else 'true'}"
                  f"  {', '.join(faults)}")
        else:
            print(f"chain {chain:2d}  not traced: {reason}")

    # Verilator refuses an instance with a net's name, which the router's
    # netlist has on some clock buffers. The physical cells only slow the build.
    if args.simulation_netlist:
        with open(args.simulation_netlist, "w") as out:
            out.write(netlist.simulation_text())

    if args.order:
        with open(args.order, "w") as out:
            for chain, found, reason, faults in results:
                for element in found["elements"] if found else []:
                    out.write(f"{chain} {element}\n")


if __name__ == "__main__":
    main()
