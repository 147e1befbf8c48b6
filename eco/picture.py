"""Draw the release 1.3 picture: release 1.2's drawing with the change on top."""

import importlib.util
import pathlib
import sys

import klayout.db as db

# Release 1.2's drawing, loaded from its file
source = pathlib.Path(__file__).resolve().parent.parent / "flow" / "picture.py"
specification = importlib.util.spec_from_file_location("picture", source)
picture = importlib.util.module_from_spec(specification)
specification.loader.exec_module(picture)

# Classes of the change, drawn last and listed last in the legend
ECO_CLASSES = [
    ("eco_wire", "1.3 new and rewired nets", "#e6007e"),
    ("eco_branch", "1.3 branches, tapped nets", "#0050ff"),
    ("eco_spares", "1.3 spare cells in use", "#000000"),
]

CLASS_OF_KIND = {"new": "eco_wire", "rewired": "eco_wire", "tapped": "eco_branch"}
WIRE_WIDTH = {"eco_wire": 1.1, "eco_branch": 0.8}
FRAME_MARGIN = 1.2
FRAME_WIDTH = 0.5
LABEL_GAP = 1.0
LABEL_STRIP = 0.08
LABEL_BOLD = 0.06


def fail(message):
    sys.exit(f"FAIL  {message}")


def read_eco_table(path):
    spares = []
    routes = []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "spare" and len(fields) == 4:
                spares.append(fields[1:])
            elif fields[0] == "route" and len(fields) == 8:
                routes.append((fields[1], [float(value) for value in fields[3:7]]))
            else:
                fail(f"{path}: cannot read '{line.strip()}'")
    if not spares or not routes:
        fail(f"{path} holds no spare cells or no wire")
    return spares, routes


def spare_boxes(path):
    """Box of every spare cell by name, from the cell table."""
    boxes = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields[:2] == ["cell", "spares"]:
                boxes[fields[6]] = [float(value) for value in fields[2:6]]
    return boxes


def frame(corners):
    x0, y0, x1, y1 = corners
    width = FRAME_WIDTH
    return [[x0 - width, y0 - width, x1 + width, y0], [x0 - width, y1, x1 + width, y1 + width],
            [x0 - width, y0, x0, y1], [x1, y0, x1 + width, y1]]


def label_boxes(text, x, y):
    """A bold label as thin horizontal boxes, since the cell table holds boxes only."""
    generator = db.TextGenerator.default_generator()
    dbu = 0.001
    region = generator.text(text, dbu, picture.TEXT_HEIGHT / generator.dheight())
    region = region.sized(round(LABEL_BOLD / dbu)).merged()
    region.move(round(x / dbu), round(y / dbu))
    bounds = region.bbox()
    strip = round(LABEL_STRIP / dbu)
    boxes = []
    for bottom in range(bounds.bottom, bounds.top, strip):
        cut = region & db.Region(db.Box(bounds.left, bottom, bounds.right, bottom + strip))
        for piece in cut.merged().each():
            found = piece.bbox()
            boxes.append([found.left * dbu, found.bottom * dbu, found.right * dbu, found.top * dbu])
    return boxes


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def label_size(text):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, picture.TEXT_HEIGHT / generator.dheight())
    return region.bbox().width() * 0.001, region.bbox().height() * 0.001


def main():
    cells, changes, output = sys.argv[1:4]
    die, drawn = picture.read_table(cells)
    die_x0, die_y0, die_x1, die_y1 = die
    spares, routes = read_eco_table(changes)
    boxes = spare_boxes(cells)

    shapes = []

    def add(name, corners):
        shapes.append((name, corners))

    # Wire of the change
    for kind, corners in routes:
        if kind not in CLASS_OF_KIND:
            fail(f"{changes}: unknown kind {kind}")
        name = CLASS_OF_KIND[kind]
        add(name, picture.grown(corners, WIRE_WIDTH[name], WIRE_WIDTH[name]))

    # Spare cells in use, at the size of the other spares, and a frame with
    # its name round each group of the change
    groups = {}
    for place, group, cell in spares:
        if cell not in boxes:
            fail(f"{cells} has no spare cell {cell}")
        add("eco_spares", picture.grown(boxes[cell], picture.SPARE_SIZE, picture.SPARE_SIZE))
        groups[place] = group
    taken = [box for name, box in shapes if name != "eco_spares"] + drawn["files"]
    taken += [picture.grown(box, picture.SPARE_SIZE, picture.SPARE_SIZE) for box in drawn["spares"]]
    frames = {}
    for place, group in groups.items():
        members = [picture.grown(box, picture.SPARE_SIZE, picture.SPARE_SIZE)
                   for name, box in boxes.items() if name.startswith(group + "_")]
        frames[place] = [min(box[0] for box in members) - FRAME_MARGIN, min(box[1] for box in members) - FRAME_MARGIN,
                         max(box[2] for box in members) + FRAME_MARGIN, max(box[3] for box in members) + FRAME_MARGIN]
        taken.append(frames[place])
    for place, (x0, y0, x1, y1) in frames.items():
        for side in frame([x0, y0, x1, y1]):
            add("eco_spares", side)

        # The label goes round the frame where it covers the least wire,
        # register file, spare or other label, above it if nothing is in the way
        width, height = label_size(place)
        gap = FRAME_WIDTH + LABEL_GAP
        columns = [(x0 + x1 - width) / 2, x1 + gap, x0 - gap - width]
        rows = [y1 + gap, y0 - gap - height, (y0 + y1 - height) / 2]
        spots = [(x, y) for y in rows for x in columns if (x, y) != (columns[0], rows[2])]
        spots = [(min(max(x, die_x0 + 1), die_x1 - 1 - width), min(max(y, die_y0 + 1), die_y1 - 1 - height))
                 for x, y in spots]
        margin = LABEL_GAP
        x, y = min(spots, key=lambda spot: sum(
            overlap([spot[0] - margin, spot[1] - margin, spot[0] + width + margin, spot[1] + height + margin], box)
            for box in taken))
        taken.append([x, y, x + width, y + height])
        for corners in label_boxes(place, x, y):
            add("eco_spares", corners)

    # Release 1.2's drawing of the whole table, with the classes of the change.
    # Its main takes the table and the picture from the command line.
    picture.CLASSES.extend(ECO_CLASSES)
    table = pathlib.Path(output).with_suffix(".table.txt")
    with open(cells) as base, open(table, "w") as merged:
        merged.write(base.read())
        for name, corners in shapes:
            merged.write(f"cell {name} " + " ".join(f"{value:.3f}" for value in corners) + "\n")
    sys.argv = [sys.argv[0], str(table), output]
    picture.main()


if __name__ == "__main__":
    main()
