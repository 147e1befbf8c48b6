"""Draw the README picture from the cell table of flow/picture.tcl."""

import math
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1150
TEXT_HEIGHT = 3.3

# Legend order, with the colour of each class
CLASSES = [
    ("ingress", "ingress (ungated lclk)", "#4e79a7"),
    ("decode", "slot decode", "#76b7b2"),
    ("reasm", "reassembly", "#59a14f"),
    ("qw0", "queue write 0", "#f28e2b"),
    ("qw1", "queue write 1", "#e15759"),
    ("qr0", "queue read 0 (mclk0)", "#edc948"),
    ("qr1", "queue read 1 (mclk1)", "#ff9da7"),
    ("egress", "egress", "#b07aa1"),
    ("regbank", "register block (lclk)", "#d4a6c8"),
    ("regs", "registers (fclk)", "#9c755f"),
    ("other", "tie cells", "#bab0ac"),
    ("spares", "spare cells (enlarged)", "#00e5ff"),
    ("files", "register files", "#4d4d4d"),
    ("cluster", "lclk root cluster (ringed)", "#000000"),
    ("wire", "lclk trunk", "#000000"),
    ("west", "pins, west (link)", "#1f3a93"),
    ("north", "pins, north (io, cache)", "#6c3483"),
    ("east", "pins, east (mc0, mc1)", "#a04000"),
    ("south", "pins, south (ahb, scan)", "#117a65"),
]

PIN_LENGTH = 3.0
WIRE_WIDTH = 0.9
CLUSTER_HEIGHT = 1.4
CLUSTER_REACH = 20.0
SPARE_SIZE = 2.0


def read_table(path):
    die = None
    shapes = {name: [] for name, _, _ in CLASSES}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "die":
                die = [float(value) for value in fields[1:5]]
                continue
            if kind not in ("cell", "pin", "wire"):
                sys.exit(f"Error: {path}: cannot read '{line.strip()}'")
            name = "wire" if kind == "wire" else fields[1]
            if name not in shapes:
                sys.exit(f"Error: {path}: unknown class {name}")
            shapes[name].append([float(value) for value in fields[2:6]])
    if die is None or not shapes["files"] or not shapes["wire"]:
        sys.exit(f"Error: {path} holds no die, register files or trunk wire")
    return die, shapes


def grown(box, x, y):
    x0, y0, x1, y1 = box
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    half_x = max(x1 - x0, x) / 2
    half_y = max(y1 - y0, y) / 2
    return [centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y]


def main():
    table, picture = sys.argv[1], sys.argv[2]
    die, shapes = read_table(table)
    die_x0, die_y0, die_x1, die_y1 = die

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def box(name, corners):
        top.shapes(layer(name)).insert(db.DBox(*corners))

    box("die", die)

    # Cells and pins
    for name, _, _ in CLASSES:
        for corners in shapes[name]:
            if name == "cluster":
                corners = grown(corners, 0, CLUSTER_HEIGHT)
            elif name == "spares":
                corners = grown(corners, SPARE_SIZE, SPARE_SIZE)
            elif name == "wire":
                corners = grown(corners, WIRE_WIDTH, WIRE_WIDTH)
            elif name == "west":
                corners = [die_x0 - PIN_LENGTH, corners[1], die_x0, corners[3]]
            elif name == "east":
                corners = [die_x1, corners[1], die_x1 + PIN_LENGTH, corners[3]]
            elif name == "south":
                corners = [corners[0], die_y0 - PIN_LENGTH, corners[2], die_y0]
            elif name == "north":
                corners = [corners[0], die_y1, corners[2], die_y1 + PIN_LENGTH]
            box(name, corners)

    # Ring round the region gates. The root buffer at the pin stays outside it.
    centres = [((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in shapes["cluster"]]
    middle_x = statistics.median(x for x, _ in centres)
    middle_y = statistics.median(y for _, y in centres)
    reach = max(math.hypot(x - middle_x, y - middle_y) for x, y in centres
                if math.hypot(x - middle_x, y - middle_y) < CLUSTER_REACH)
    radius = reach + 3.0
    points = [db.DPoint(middle_x + radius * math.cos(step * math.pi / 24), middle_y + radius * math.sin(step * math.pi / 24))
              for step in range(49)]
    top.shapes(layer("ring")).insert(db.DPath(points, WIRE_WIDTH))

    # Legend
    text = db.TextGenerator.default_generator()
    scale = TEXT_HEIGHT / text.dheight()
    left = die_x1 + 12
    step = (die_y1 - die_y0) / len(CLASSES)
    for row, (name, label, _) in enumerate(CLASSES):
        y = die_y1 - (row + 0.5) * step
        if name == "wire":
            box(name, [left, y - WIRE_WIDTH / 2, left + 5, y + WIRE_WIDTH / 2])
        elif name == "cluster":
            box(name, [left + 1.5, y - 0.7, left + 3.5, y + 0.7])
            ring = [db.DPoint(left + 2.5 + 2.6 * math.cos(step * math.pi / 12), y + 2.6 * math.sin(step * math.pi / 12))
                    for step in range(25)]
            top.shapes(layer("ring")).insert(db.DPath(ring, 0.6))
        else:
            box(name, [left, y - 2, left + 5, y + 2])
        words = text.text(label, layout.dbu, scale).moved(db.Vector(round((left + 8) / layout.dbu),
                                                                    round((y - TEXT_HEIGHT / 2) / layout.dbu)))
        top.shapes(layer("text")).insert(words)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    colours = {name: colour for name, _, colour in CLASSES}
    colours.update({"die": "#ececec", "ring": "#000000", "text": "#000000"})
    for name in ["die"] + [name for name, _, _ in CLASSES] + ["ring", "text"]:
        if name not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        colour = int(colours[name][1:], 16)
        properties.fill_color = colour
        properties.frame_color = 0x000000 if name in ("die", "files") else colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    area = db.DBox(die_x0 - 6, die_y0 - 6, left + 78, die_y1 + 6)
    height = round(WIDTH * area.height() / area.width())
    view.save_image_with_options(picture, WIDTH, height, 0, 2, 0, area, False)
    print(f"{picture}: {WIDTH} x {height}, {sum(len(found) for found in shapes.values())} shapes")


if __name__ == "__main__":
    main()
