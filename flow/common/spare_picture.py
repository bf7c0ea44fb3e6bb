#!/usr/bin/env python3
# Spare cell picture

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE_CELL = re.compile(r"^spare_(([A-Za-z]+)(?:_\d+)*?)_(tie_)?\d+$")
TIE_NET = "spare_*_low_*"

# Flop pins that the spare flops already have on the clock tree and the scan chains
CHAIN_PINS = {"CLK", "SE", "SI", "QN"}

KIND_COLORS = [0xe6194b, 0x1f5fd6, 0x2ca02c, 0xff8c00, 0x9b30d9, 0x00a6a6, 0xd4a000, 0xff4fc0]
CELL_COLOR = 0xd4d4d4
MACRO_COLOR = 0x4a5a70
DIE_COLOR = 0x000000
USED_FILL = 0x8b0000
USED_FRAME = 0x000000

SWAPPED_ORIENTATIONS = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}


def fail(message):
    print("spare_picture: ERROR, " + message, file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("no LEF file %s" % path)
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    sizes[macro] = [0.0, 0.0, ""]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro][0] = float(words[1])
                    sizes[macro][1] = float(words[3])
                elif words[0] == "CLASS" and not sizes[macro][2]:
                    sizes[macro][2] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path, want_nets):
    if not os.path.isfile(path):
        fail("no DEF file %s" % path)
    design = os.path.basename(path)
    units = 1000
    die = []
    components = []
    connections = {}
    placement = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    pin_pair = re.compile(r"\( (\S+) (\S+) \)")

    with open(path) as def_file:
        section = None
        net = None
        net_text = []
        for line in def_file:
            stripped = line.strip()

            # Header
            if section is None:
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                    pending = []
                elif stripped.startswith("NETS ") and want_nets:
                    section = "nets"
                continue

            # Placed components
            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending.append(stripped)
                if not stripped.endswith(";"):
                    continue
                match = placement.match(" ".join(pending))
                pending = []
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
                continue

            # Spare pin connections, which come before the first plus sign of a net
            if section == "nets":
                if stripped.startswith("END NETS"):
                    section = None
                    continue
                if stripped.startswith("- "):
                    net, _, rest = stripped[2:].partition(" ")
                    net_text = [" " + rest]
                elif net is not None and not stripped.startswith(("+", "NEW", ";")):
                    net_text.append(" " + stripped)
                elif net is not None:
                    net_text.append(" +")
                if net is not None and (" + " in net_text[-1] or net_text[-1].endswith((";", " +"))):
                    text = re.split(r" \+|;", "".join(net_text))[0]
                    for instance, pin in pin_pair.findall(text):
                        if instance.startswith("spare_"):
                            connections.setdefault(instance, {})[pin] = net
                    net = None

    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(die) < 3:
        fail("%s has no DIEAREA" % path)
    return design, units, die, components, connections


def spare_fields(name):
    match = SPARE_CELL.match(name)
    if not match:
        return None
    group, kind, tie = match.groups()
    return group, kind, bool(tie)


def used_alone(pins):
    for pin, net in pins.items():
        if pin in CHAIN_PINS:
            continue
        if not fnmatch.fnmatchcase(net, TIE_NET):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Draw the placed spare cells of a DEF into a PNG.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell or macro LEF (repeatable)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--eco", nargs="?", const="", default=None, metavar="BASE_DEF",
                        help="mark the spares that the DEF uses; with BASE_DEF, the spares whose pins "
                             "moved to other nets since that DEF")
    parser.add_argument("--title", help="title line in the picture")
    args = parser.parse_args()

    # Read the views and the layout
    sizes = read_lef_sizes(args.lef)
    print("spare_picture: %d masters from %d LEF files" % (len(sizes), len(args.lef)))
    want_nets = args.eco is not None
    design, units, die, components, connections = read_def(args.def_path, want_nets)
    print("spare_picture: %s, %d placed components" % (design, len(components)))

    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        fail("no LEF macro for the placed masters %s (%d in all)" % (" ".join(missing[:8]), len(missing)))

    # Sort the spares into groups
    spares = {}
    for name, master, x, y, orient in components:
        fields = spare_fields(name)
        if fields:
            spares[name] = fields
    if not spares:
        fail("%s holds no spare instance (spare_*)" % args.def_path)
    kinds = sorted({kind for _, kind, _ in spares.values()})
    colors = {kind: KIND_COLORS[index % len(KIND_COLORS)] for index, kind in enumerate(kinds)}

    # Find the spares that the ECO took over
    used = set()
    if want_nets:
        if args.eco:
            _, _, _, _, base_connections = read_def(args.eco, True)
            for name, (_, _, tie) in spares.items():
                if not tie and name in base_connections and connections.get(name, {}) != base_connections[name]:
                    used.add(name)
        else:
            for name, (_, _, tie) in spares.items():
                if not tie and used_alone(connections.get(name, {})):
                    used.add(name)

    # Frame the die with the title above it and the legend below
    die_box = db.Box()
    for point in die:
        die_box += db.Point(*point)
    margin = die_box.width() * 0.03
    pixel = (die_box.width() + 2 * margin) / args.width
    text_size = 15 * pixel
    row = 1.7 * text_size
    legend_rows = len(kinds) + 3 + (1 if want_nets else 0)
    view_box = db.DBox(die_box.left - margin, die_box.bottom - margin - legend_rows * row,
                       die_box.right + margin, die_box.top + margin + 2 * row)
    image_height = int(round(view_box.height() / pixel))

    # Build one layer per class of object
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(design)
    layer_specs = [("cells", CELL_COLOR, CELL_COLOR, 0, 0), ("macros", 0xe8ecf2, MACRO_COLOR, 0, 2)]
    layer_specs += [("kind_" + kind, colors[kind], colors[kind], 0, 1) for kind in kinds]
    layer_specs += [("used", USED_FILL, USED_FRAME, 0, 2), ("die", DIE_COLOR, DIE_COLOR, 1, 2),
                    ("text", 0xffffff, 0xffffff, 1, 0)]
    layers = {}
    for number, (label, _, _, _, _) in enumerate(layer_specs, start=1):
        layers[label] = layout.layer(db.LayerInfo(number, 0, label))

    # Place the cells and macros
    counts = {kind: {"groups": set(), "cells": 0, "ties": 0, "used": 0} for kind in kinds}
    spare_boxes = []
    macro_count = 0
    cell_count = 0
    for name, master, x, y, orient in components:
        width, height, lef_class = sizes[master]
        if orient in SWAPPED_ORIENTATIONS:
            width, height = height, width
        box = db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))
        if name in spares:
            group, kind, tie = spares[name]
            counts[kind]["groups"].add(group)
            counts[kind]["ties" if tie else "cells"] += 1
            spare_boxes.append((name, kind, box))
            continue
        if lef_class.startswith("BLOCK"):
            top.shapes(layers["macros"]).insert(box)
            macro_count += 1
        elif lef_class.startswith("CORE SPACER"):
            # Fillers and decaps are left out, so the gray shows where the logic is placed
            continue
        else:
            top.shapes(layers["cells"]).insert(box)
            cell_count += 1
    print("spare_picture: %d macros, %d standard cells, %d spares" % (macro_count, cell_count, len(spare_boxes)))

    # Draw the spares larger than life, at least five pixels across
    least = 5 * pixel
    for name, kind, box in spare_boxes:
        grow_x = max(box.width() * 0.25, (least - box.width()) / 2)
        grow_y = max(box.height() * 0.25, (least - box.height()) / 2)
        top.shapes(layers["kind_" + kind]).insert(box.enlarged(int(grow_x), int(grow_y)))
        if name in used:
            counts[kind]["used"] += 1
            used_x = max(grow_x * 1.6, (1.6 * least - box.width()) / 2)
            used_y = max(grow_y * 1.6, (1.6 * least - box.height()) / 2)
            top.shapes(layers["used"]).insert(box.enlarged(int(used_x), int(used_y)))

    top.shapes(layers["die"]).insert(db.Polygon([db.Point(*point) for point in die]))

    # Write the title and the legend
    micron = layout.dbu
    title = args.title or "%s spare cells" % design
    title_origin = db.DVector(die_box.left, die_box.top + margin + 0.6 * row) * micron
    top.shapes(layers["text"]).insert(db.DText(title, db.DTrans(title_origin), 1.2 * text_size * micron, 2))
    entries = []
    for kind in kinds:
        entry = counts[kind]
        text = "%s: %d cells and %d tie cells in %d groups" % (
            kind, entry["cells"], entry["ties"], len(entry["groups"]))
        if want_nets:
            text += ", %d used by the ECO" % entry["used"]
        entries.append((layers["kind_" + kind], text))
    if want_nets:
        entries.append((layers["used"], "spares used by the ECO: %d" % len(used)))
    entries.append((layers["cells"], "other standard cells: %d" % cell_count))
    entries.append((layers["macros"], "macros: %d" % macro_count))
    swatch = 0.8 * text_size
    for index, (layer, text) in enumerate(entries):
        left = die_box.left
        bottom = die_box.bottom - margin - (index + 1) * row
        top.shapes(layer).insert(db.Box(int(left), int(bottom), int(left + swatch), int(bottom + swatch)))
        origin = db.DVector(left + 1.6 * swatch, bottom) * micron
        top.shapes(layers["text"]).insert(db.DText(text, db.DTrans(origin), text_size * micron, 2))

    # Render without a display
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (label, fill, frame, dither, line_width) in enumerate(layer_specs, start=1):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % number
        node.name = label
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    target = view_box * layout.dbu
    view.zoom_box(target)
    if os.path.isfile(args.out):
        os.remove(args.out)
    try:
        view.save_image_with_options(args.out, args.width, image_height, 0, 1, 0, target, False)
    except RuntimeError as error:
        fail("the picture could not be saved: %s" % error)
    written = b""
    if os.path.isfile(args.out):
        with open(args.out, "rb") as image:
            written = image.read(8)
    if written != b"\x89PNG\r\n\x1a\n":
        fail("no PNG was written to %s" % args.out)

    # Report the groups
    print("spare_picture: %-8s %7s %6s %6s%s" % ("kind", "groups", "cells", "ties", "   used" if want_nets else ""))
    for kind in kinds:
        entry = counts[kind]
        print("spare_picture: %-8s %7d %6d %6d%s" % (
            kind, len(entry["groups"]), entry["cells"], entry["ties"],
            ("%7d" % entry["used"]) if want_nets else ""))
    print("spare_picture: colors " + ", ".join("%s #%06x" % (kind, colors[kind]) for kind in kinds) +
          (", used #%06x with a black frame" % USED_FILL if want_nets else ""))
    print("spare_picture: wrote %s (%d x %d pixels)" % (args.out, args.width, image_height))


if __name__ == "__main__":
    main()
