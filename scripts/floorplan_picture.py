#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import tempfile
from collections import Counter, defaultdict

import klayout.db as kdb
import klayout.lay as klay

# UNITS
# Hierarchy prefix, legend name and colour, in data-flow order.
UNITS = [
    ("u_prim_in", "input register", 0x9467bd),
    ("u_setup", "edge setup", 0x1f5fa8),
    ("u_walk", "walker", 0x4fb3d9),
    ("u_lane_gen", "lanes", 0x3c9a3c),
    ("u_xbar", "crossbar", 0xd62728),
    ("u_bank_gen", "merge banks", 0xf39c3a),
    ("u_alloc", "allocator", 0xf0d020),
    ("u_queue", "block queue", 0xe377c2),
    ("u_axi", "AXI write master", 0x8c564b),
    ("u_frame", "frame control", 0x17806d),
    ("u_regs", "register block", 0x9aa0d8),
]
# Cells that no vote reaches (ties, a few port buffers) are drawn with the
# clock tree.
CLOCK = ("clock", "clock tree, resets, ties", 0x505050)
CLOCK_PREFIXES = ("clkbuf_", "sram_clock_tap_", "u_core_rst", "u_reg_rst")
PHYSICAL_PREFIXES = ("FILLER_", "TAP_", "PHY_EDGE_ROW_")

# STYLE
MACRO_FILL = 0xf4f1e8
EDGE = 0x202020
CORE_FILL = 0xe4e4e4
TEXT = 0x101010
FONT = "DejaVu-Sans"
MACRO_POINTS = 13
HEAD_POINTS = 10
OVERSAMPLING = 3
PALETTE = 64

# SPARE CLUSTERS
SPARE_NAME = re.compile(r"^spare_c(\d+)_")
SPARE_RADIUS = 4
ECO_NET_PREFIX = "eco_"
ECO_FILL = 0xD03030

# LEGEND
LEGEND_ROWS = 6
LEGEND_PITCH = 20
LEGEND_COLUMN = 262
SWATCH = (20, 12)

# UNIT VOTE
VOTE_FANOUT = 24


# LEF AND DEF
def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    nets = []
    net_names = []
    section = None
    statement = []
    connecting = False
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(v) for v in re.findall(r"-?\d+", line)]
                    die = kdb.DBox(min(values[0::2]) / units, min(values[1::2]) / units,
                                   max(values[0::2]) / units, max(values[1::2]) / units)
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                statement.append(line)
                if ";" not in line:
                    continue
                words = " ".join(statement).split()
                statement = []
                name, master = words[1].replace("\\", ""), words[2]
                for i, word in enumerate(words):
                    if word in ("PLACED", "FIXED"):
                        components[name] = (master, float(words[i + 2]) / units,
                                            float(words[i + 3]) / units, words[i + 5])
            elif section == "nets":
                # Only the connections before the first '+' are read; the
                # routing that follows is of no use here.
                if line.lstrip().startswith("- "):
                    nets.append([])
                    net_names.append(line.split()[1].replace("\\", ""))
                    connecting = True
                if connecting:
                    head = line.split("+", 1)[0]
                    nets[-1].extend(name.replace("\\", "")
                                    for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head))
                    if "+" in line or ";" in line:
                        connecting = False
    if die is None:
        raise RuntimeError("no DIEAREA in " + path)
    return die, components, nets, net_names


# UNIT OF EACH CELL
def unit_of_name(name):
    if name.startswith(PHYSICAL_PREFIXES):
        return None
    if name.startswith(CLOCK_PREFIXES):
        return CLOCK[0]
    top = re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    for prefix, _, _ in UNITS:
        if top == prefix:
            return prefix
    return ""


# Only registers, clock gates and macros keep their hierarchical names after
# synthesis, so every other cell takes the unit that most of its neighbours
# already have, in rounds that start from the named cells. Wide nets
# (clocks, resets, scan enable, broadcasts) would pull every cell towards
# the largest unit, so they only decide the buffers that sit on nothing else.
def assign_units(components, nets):
    units = {name: unit_of_name(name) for name in components}
    open_cells = [name for name, unit in units.items() if unit == ""]
    for fanout in (VOTE_FANOUT, None):
        open_cells = vote(units, open_cells, nets, fanout)
    for cell in open_cells:
        units[cell] = CLOCK[0]
    return units


def vote(units, open_cells, nets, fanout):
    neighbours = defaultdict(list)
    for net in nets:
        cells = [name for name in net if units.get(name) is not None]
        if len(cells) < 2 or (fanout and len(cells) > fanout):
            continue
        weight = 1.0 / (len(cells) - 1)
        for cell in cells:
            neighbours[cell].append((weight, cells))

    while open_cells:
        decided = {}
        for cell in open_cells:
            votes = Counter()
            for weight, cells in neighbours[cell]:
                for other in cells:
                    unit = units[other]
                    if other != cell and unit and unit != CLOCK[0]:
                        votes[unit] += weight
            if votes:
                decided[cell] = votes.most_common(1)[0][0]
        if not decided:
            break
        units.update(decided)
        open_cells = [cell for cell in open_cells if cell not in decided]
    return open_cells


# MACRO LABELS
def macro_label(name):
    half = re.search(r"g_half\[(\d)\]", name)
    side = ("low", "high")[int(half.group(1))] if half else ""
    bank = re.match(r"u_bank_gen\[(\d+)\]", name)
    if bank and half:
        return "T%s %s" % (bank.group(1), side)
    if bank:
        return "H" + bank.group(1)
    if name.startswith("u_queue"):
        return "Q " + side
    return name.split(".")[0]


# CELLS AND MACROS
def build_layout(die, components, sizes, units):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def layer(fill, frame=None):
        styles.append((len(styles) + 1, fill, frame))
        return top.shapes(layout.layer(len(styles), 0))

    layer(CORE_FILL).insert(die)
    unit_shapes = {prefix: layer(colour) for prefix, _, colour in [CLOCK] + UNITS}
    macro_shapes = layer(MACRO_FILL, EDGE)
    layer(None, EDGE).insert(die)

    macros = []
    for name, (master, x, y, orient) in components.items():
        unit = units[name]
        if unit is None:
            continue
        if master not in sizes:
            raise RuntimeError("no LEF size for %s, the master of %s" % (master, name))
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = kdb.DBox(x, y, x + w, y + h)
        if master.startswith("fakeram"):
            macro_shapes.insert(box)
            macros.append((macro_label(name), box))
        else:
            unit_shapes[unit].insert(box)
    return layout, styles, macros


def render(layout, styles, box, width, height, image):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame in styles:
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.fill_color = frame if fill is None else fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = 1 if fill is None else 0
        properties.width = 1 if frame is None else 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(image, width, height, 0, OVERSAMPLING, 0, box, False)


# LABELS AND LEGEND
# Text is set by ImageMagick, whose fonts read far better at this size than
# the layout font.
def annotate(raw, image, box, width, height, macros, clusters, eco_clusters):
    legend_top = height + 8
    total = legend_top + LEGEND_ROWS * LEGEND_PITCH + 6
    scale = width / box.width()
    command = ["convert", raw, "-background", "white", "-gravity", "northwest",
               "-extent", "%dx%d" % (width, total), "-font", FONT, "-gravity", "center"]

    for label, macro in macros:
        x = (macro.center().x - box.left) * scale - width / 2
        y = (box.top - macro.center().y) * scale - total / 2
        points = MACRO_POINTS if macro.height() * scale > 3 * MACRO_POINTS else HEAD_POINTS
        command += ["-fill", "#%06x" % TEXT, "-pointsize", str(points), "-annotate", "%+d%+d" % (x, y), label]

    command += ["-gravity", "northwest", "-fill", "white", "-stroke", "#%06x" % EDGE, "-strokewidth", "2"]
    for centre in clusters:
        x = (centre.x - box.left) * scale
        y = (box.top - centre.y) * scale
        command += ["-draw", "circle %d,%d %d,%d" % (x, y, x + SPARE_RADIUS, y)]
    command += ["-fill", "#%06x" % ECO_FILL]
    for centre in eco_clusters:
        x = (centre.x - box.left) * scale
        y = (box.top - centre.y) * scale
        command += ["-draw", "circle %d,%d %d,%d" % (x, y, x + SPARE_RADIUS + 1, y)]

    entries = [(colour, label) for _, label, colour in UNITS + [CLOCK]]
    entries += [(CORE_FILL, "empty rows, fill, taps"), (MACRO_FILL, "SRAM macro"),
                ("spare", "spare cell cluster"), ("eco", "cluster wired by the ECO"),
                (None, "T tail cache, H head, Q queue")]
    command += ["-gravity", "northwest", "-pointsize", str(MACRO_POINTS)]
    for index, (colour, label) in enumerate(entries):
        column, row = divmod(index, LEGEND_ROWS)
        x = 8 + column * LEGEND_COLUMN
        y = legend_top + row * LEGEND_PITCH
        if colour in ("spare", "eco"):
            centre_x, centre_y = x + SWATCH[0] // 2, y + 3 + SWATCH[1] // 2
            fill = "white" if colour == "spare" else "#%06x" % ECO_FILL
            command += ["-fill", fill, "-stroke", "#%06x" % EDGE, "-strokewidth", "2",
                        "-draw", "circle %d,%d %d,%d" % (centre_x, centre_y, centre_x + SPARE_RADIUS, centre_y)]
        elif colour is not None:
            command += ["-fill", "#%06x" % colour, "-stroke", "#%06x" % EDGE, "-strokewidth", "1",
                        "-draw", "rectangle %d,%d %d,%d" % (x, y + 3, x + SWATCH[0], y + 3 + SWATCH[1])]
        command += ["-fill", "#%06x" % TEXT, "-stroke", "none",
                    "-annotate", "+%d+%d" % (x + SWATCH[0] + 8, y), label]

    command += ["-dither", "None", "-colors", str(PALETTE), "-strip", image]
    subprocess.run(command, check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components, nets, net_names = read_def(arguments.def_file)
    units = assign_units(components, nets)
    named = Counter(unit_of_name(name) for name in components)
    drawn = Counter(units.values())
    for prefix, label, _ in UNITS + [CLOCK]:
        print("%-26s %7d cells %7d by name" % (label, drawn[prefix], named[prefix]))
    layout, styles, macros = build_layout(die, components, sizes, units)

    members = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        found = SPARE_NAME.match(name)
        if found:
            members[found.group(1)].append((x, y))
    eco_cells = set()
    for name, connected in zip(net_names, nets):
        if name.startswith(ECO_NET_PREFIX):
            eco_cells.update(cell for cell in connected if SPARE_NAME.match(cell))
    eco_members = {SPARE_NAME.match(cell).group(1) for cell in eco_cells}

    def centre(cells):
        return kdb.DPoint(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))

    clusters = [centre(cells) for key, cells in members.items() if key not in eco_members]
    eco_clusters = [centre(members[key]) for key in sorted(eco_members)]
    print("%-26s %7d clusters" % ("spare cells", len(members)))
    print("%-26s %7d clusters, %d cells" % ("wired by the ECO", len(eco_clusters), len(eco_cells)))

    box = die.enlarged(2, 2)
    width = arguments.width
    height = int(round(width * box.height() / box.width()))
    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "cells.png")
        render(layout, styles, box, width, height, raw)
        annotate(raw, arguments.image, box, width, height, macros, clusters, eco_clusters)


if __name__ == "__main__":
    main()
