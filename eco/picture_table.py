"""Spare cells in use and the wire of the change, for the release 1.3 picture."""

import collections
import csv
import os
import re
import sys

KINDS = ("new", "rewired", "tapped")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
PATCH = re.compile(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)")


def fail(message):
    sys.exit(f"FAIL  {message}")


def plain(name):
    return name.replace("\\", "")


def read_routes(path, names):
    """Routing statements of the named nets, each as its text."""
    routes = {}
    units = None
    inside = False
    net = None
    text = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                fields = line.split()
                if fields and fields[0] == "-":
                    net = plain(fields[1])
                    text = []
                if net in names:
                    text.extend(fields)
                    if fields and fields[-1] == ";":
                        routes[net] = statements(text)
    if units is None:
        fail(f"{path} has no UNITS line")
    return units, routes


def statements(fields):
    found = []
    current = None
    for field in fields:
        if field in ("ROUTED", "FIXED", "COVER", "NEW"):
            current = []
            found.append(current)
        elif field in ("+", ";"):
            current = None
        elif current is not None:
            current.append(field)
    return [" ".join(statement) for statement in found if statement]


def segments(path, net, statement):
    """Centre lines of a wiring statement in DEF units. Vias and patches draw none."""
    layer, rest = statement.split(" ", 1)
    rest = PATCH.sub("RECT", rest)
    points = POINT.findall(rest)
    shape = POINT.sub("P", rest)
    if shape == "P P":
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        return [(layer, int(x0), int(y0), int(x1), int(y1))]
    if re.fullmatch(r"P \S+", shape) and "*" not in points[0]:
        return []
    fail(f"{path}: net {net}: cannot read '{statement}'")


def read_csv(path, columns):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} holds no rows with columns {', '.join(columns)}")
    return rows


def read_places(path):
    """Place name of each spare group, from the Spare groups list of eco.rpt."""
    places = {}
    inside = False
    with open(path) as report:
        for line in report:
            if line.strip() == "Spare groups":
                inside = True
            elif inside and not line.strip():
                break
            elif inside:
                found = re.match(r"\s+(\w+)\s+(spare_\d+_\d+)\s+at ", line)
                if not found:
                    fail(f"{path}: cannot read '{line.rstrip()}'")
                places[found.group(2)] = found.group(1)
    if not places:
        fail(f"{path} lists no spare groups")
    return places


def main():
    eco_def, base_def, touched_csv, spares_csv, report, table = sys.argv[1:7]
    for path in (eco_def, base_def, touched_csv, spares_csv, report):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    kind_of = {}
    for row in read_csv(touched_csv, ("net", "kind")):
        if row["kind"] not in KINDS:
            fail(f"{touched_csv}: net {row['net']} has kind {row['kind']}")
        kind_of[plain(row["net"])] = row["kind"]

    places = read_places(report)
    spares = read_csv(spares_csv, ("cell", "group"))
    for row in spares:
        if row["group"] not in places:
            fail(f"{report} gives no place for group {row['group']} of {row['cell']}")

    units, eco_routes = read_routes(eco_def, kind_of)
    _, base_routes = read_routes(base_def, kind_of)
    for net, kind in kind_of.items():
        if net not in eco_routes:
            fail(f"{eco_def} has no net {net}")
        if kind != "new" and net not in base_routes:
            fail(f"{base_def} has no net {net}, which the change lists as {kind}")

    # New and rewired nets are drawn whole. A tapped net keeps its old wire,
    # so only the statements that release 1.2's DEF lacks are its branch.
    lines = [f"spare {places[row['group']]} {row['group']} {row['cell']}" for row in spares]
    counts = collections.Counter()
    for net, kind in kind_of.items():
        drawn = collections.Counter(eco_routes[net])
        if kind == "tapped":
            drawn -= collections.Counter(base_routes[net])
        for statement in drawn.elements():
            for layer, x0, y0, x1, y1 in segments(eco_def, net, statement):
                lines.append(f"route {kind} {layer} {min(x0, x1) / units:.3f} {min(y0, y1) / units:.3f} "
                             f"{max(x0, x1) / units:.3f} {max(y0, y1) / units:.3f} {net}")
                counts[kind] += 1
        if kind == "tapped" and not drawn:
            fail(f"tapped net {net} has no wire beyond release 1.2's")

    with open(table, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{len(spares)} spare cells in {len(set(row['group'] for row in spares))} groups, "
          + ", ".join(f"{counts[kind]} wires of {kind} nets" for kind in KINDS) + f", written to {table}")


if __name__ == "__main__":
    main()
