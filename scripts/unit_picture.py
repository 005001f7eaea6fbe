# =============================================================================
# unit_picture.py : placed cells coloured by unit, with unit boxes
# =============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by the first part of a cell's name, in drawing order
UNITS = [
    ("mark array",      "#e6194b", lambda name: name.startswith("mark_array.")),
    ("byte queue",      "#f58231", lambda name: name.startswith("byte_queue.")),
    ("scan",            "#ffe119", lambda name: name.startswith("scan.")),
    ("crossbar",        "#3cb44b", lambda name: name.startswith("crossbar.")),
    ("length checkers", "#4363d8", lambda name: name.startswith("slot_check.")),
    ("serial path",     "#911eb4", lambda name: name.startswith("serial_path.")),
    ("ring node",       "#42d4f4", lambda name: name.startswith("ring_node.")),
    ("reset sync",      "#f032e6", lambda name: "_reset_sync." in name),
    ("ECO gates",       "#bfef45", lambda name: name.startswith("eco_")),
]

# Gates of an ECO are drawn this much larger on each side, in um, so that
# a few of them show at the picture's scale
MARK_GROWTH = 1.2
FLOW_ADDED = re.compile(r"^(rebuffer|hold|input|output|clkbuf|clkload|load_slew|split|wire|place|delay|ANTENNA)")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")
# Spare cells belong to no unit; a picture draws them as a mark
SPARE = re.compile(r"^spare_")
TOP_COLOUR = "#a9a9a9"
# The tree and repair cells' colour of the releases' pictures; --flow-colour
# gives another, such as a brighter one that shows better on black
FLOW_COLOUR = "#404040"
SRAM_COLOUR = "#ffffff"

# A mark's colour must lie at least this far from every unit's, as a
# distance in RGB (0 to 255 a channel), or the mark reads as that unit
MARK_DISTANCE = 80.0


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    cells = []
    scale = 1000.0
    die = None
    in_components = False
    pending = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
                die = [value / scale for value in numbers[:4]]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif in_components:
                if words[0] == "-":
                    pending = (words[1].replace("\\", ""), words[2])
                if pending and ("PLACED" in words or "FIXED" in words):
                    key = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    x = float(words[key + 2]) / scale
                    y = float(words[key + 3]) / scale
                    orientation = words[key + 5]
                    width, height = sizes[pending[1]]
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells.append((pending[0], pending[1], x, y, width, height))
                    pending = None
    if die is None:
        sys.exit("unit_picture: no DIEAREA in " + path)
    return die, cells


def colour_distance(first, second):
    return sum((int(first[i:i + 2], 16) - int(second[i:i + 2], 16)) ** 2 for i in (1, 3, 5)) ** 0.5


def unit_of(name, master):
    if master.startswith("fakeram"):
        return "SRAM"
    if PHYSICAL.match(name) or SPARE.match(name):
        return None
    for unit, _, test in UNITS:
        if test(name):
            return unit
    if "." not in name and FLOW_ADDED.match(name):
        return "tree and repair"
    return "top level"


def box_of_90(points):
    """Smallest box, trimmed alike on each axis, that holds 90% of points."""
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    count = len(points)
    trim = 0.05
    while trim > 0.0:
        low = int(trim * count)
        high = count - 1 - low
        box = (xs[low], ys[low], xs[high], ys[high])
        inside = sum(1 for x, y in points if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        if inside >= 0.9 * count:
            return box, inside / count
        trim -= 0.0025
    return (xs[0], ys[0], xs[-1], ys[-1]), 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--pixels", type=int, default=720)
    parser.add_argument("--mark", nargs=3, action="append", default=[], metavar=("LABEL", "COLOUR", "LIST"),
                        help="draw the cells named first on each line of LIST, enlarged, over the units")
    parser.add_argument("--start", help="layout that places marked cells missing from --def")
    parser.add_argument("--flow-colour", default=FLOW_COLOUR, help="colour of the tree and repair cells")
    arguments = parser.parse_args()
    if not re.fullmatch(r"#[0-9a-fA-F]{6}", arguments.flow_colour):
        sys.exit("unit_picture: --flow-colour %s is no #rrggbb colour" % arguments.flow_colour)

    unit_colours = [(unit, colour) for unit, colour, _ in UNITS]
    unit_colours += [("top level", TOP_COLOUR), ("tree and repair", arguments.flow_colour), ("SRAM", SRAM_COLOUR)]
    for label, colour, _ in arguments.mark:
        for unit, unit_colour in unit_colours:
            if colour_distance(colour, unit_colour) < MARK_DISTANCE:
                sys.exit("unit_picture: mark %s in %s is too close to %s in %s" % (label, colour, unit, unit_colour))

    die, cells = read_def(arguments.layout, read_sizes(arguments.lef))
    if not cells:
        sys.exit("unit_picture: no placed cells in " + arguments.layout)

    # Layout with one layer for each unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    present = set(unit_of(name, master) for name, master, x, y, width, height in cells)
    colours = dict((unit, colour) for unit, colour, _ in UNITS if unit in present)
    colours["top level"] = TOP_COLOUR
    colours["tree and repair"] = arguments.flow_colour
    colours["SRAM"] = SRAM_COLOUR
    layers = {}
    for number, unit in enumerate(colours):
        layers[unit] = layout.layer(number + 1, 0, unit)
    outline = layout.layer(100, 0, "outline")
    corners = [db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
               db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])]
    top.shapes(outline).insert(db.DPath(corners, 0.4))

    # Legend east of the outline, one swatch and name for each unit
    legend = layout.layer(101, 0, "legend")
    step = (die[3] - die[1]) / (len(colours) + 1)
    for row, unit in enumerate(colours):
        y = die[3] - (row + 1) * step
        top.shapes(layers[unit]).insert(db.DBox(die[2] + 6.0, y, die[2] + 12.0, y + 0.6 * step))
        top.shapes(legend).insert(db.DText(unit, db.DTrans(db.DVector(die[2] + 14.0, y + 0.3 * step))))

    centres = {}
    for name, master, x, y, width, height in cells:
        unit = unit_of(name, master)
        if unit is None:
            continue
        box = db.DBox(x, y, x + width, y + height)
        if unit == "ECO gates":
            box = box.enlarged(MARK_GROWTH, MARK_GROWTH)
        top.shapes(layers[unit]).insert(box)
        centres.setdefault(unit, []).append((x + width / 2.0, y + height / 2.0))

    # Marked cells, such as a recovery's swaps and removed buffers, each
    # drawn where it stands or, once removed, where it stood
    places = dict((name, (master, x, y, width, height)) for name, master, x, y, width, height in cells)
    if arguments.start:
        _, start_cells = read_def(arguments.start, read_sizes(arguments.lef))
        start_places = dict((name, (master, x, y, width, height))
                            for name, master, x, y, width, height in start_cells)
    else:
        start_places = {}
    marked = []
    for label, colour, path in arguments.mark:
        with open(path) as handle:
            names = [line.split()[0].replace("\\", "") for line in handle
                     if line.strip() and not line.startswith("#")]
        layer = layout.layer(200 + len(marked), 0, label)
        by_unit = {}
        for name in names:
            place = places.get(name) or start_places.get(name)
            if place is None:
                sys.exit("unit_picture: no place for marked cell " + name)
            master, x, y, width, height = place
            top.shapes(layer).insert(db.DBox(x, y, x + width, y + height).enlarged(0.3, 0.3))
            unit = unit_of(name, master) or ("spare cells" if SPARE.match(name) else "top level")
            by_unit[unit] = by_unit.get(unit, 0) + 1
        marked.append((label, colour, layer, len(names), by_unit))
        y = die[1] - (len(marked) + 1) * 6.0
        top.shapes(layer).insert(db.DBox(die[0], y, die[0] + 6.0, y + 4.0))
        text = db.DText(label, db.DTrans(db.DVector(die[0] + 8.0, y + 2.0)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(legend).insert(text)

    # Cell count and 90% box of each unit
    with open(arguments.table, "w") as table:
        for label, colour, layer, count, by_unit in marked:
            table.write("%s: %d (%s)\n" % (label, count, ", ".join(
                "%s %d" % (unit, by_unit[unit]) for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]))))
        table.write("%-22s %7s   %s\n" % ("unit", "cells", "box holding 90% of its cells (um)"))
        for unit in list(colours):
            points = centres.get(unit, [])
            if not points or unit == "SRAM":
                continue
            box, share = box_of_90(points)
            table.write("%-22s %7d   x %6.1f to %6.1f, y %6.1f to %6.1f (%.1f%%)\n"
                        % (unit, len(points), box[0], box[2], box[1], box[3], 100.0 * share))

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-text-size", "3")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    def show(layer_number, colour):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layer_number, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)

    for unit, layer in layers.items():
        show(layout.get_info(layer).layer, int(colours[unit][1:], 16))
    for label, colour, layer, count, by_unit in marked:
        show(layout.get_info(layer).layer, int(colour[1:], 16))
    show(100, 0xffffff)
    show(101, 0xffffff)
    view.max_hier()
    extent = db.DBox(die[0] - 2.0, die[1] - 2.0 - 6.0 * (len(marked) + 1) * (1 if marked else 0),
                     die[2] + 66.0, die[3] + 2.0)
    view.zoom_box(extent)
    height = int(arguments.pixels * extent.height() / extent.width())
    view.save_image(arguments.png, arguments.pixels, height)


if __name__ == "__main__":
    main()
