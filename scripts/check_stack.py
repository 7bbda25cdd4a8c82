#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as kdb

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
SHARE_LIMITS = {"M5": 15.0, "M6": 15.0, "M7": 25.0}
SUPPLY_USES = {"POWER", "GROUND"}


# KIT LAYER NUMBERS
def removed_layer_numbers(kit):
    # Pad is missing from the layer map, so its number comes from the DRC deck
    numbers = {}
    with open(os.path.join(kit, "KLayout", "asap7.lyt")) as lyt:
        for name, layer in re.findall(r"'(\w+) : (\d+)/\d+'", lyt.read()):
            if name in REMOVED_LAYERS:
                numbers[name] = int(layer)
    with open(os.path.join(kit, "drc", "asap7.lydrc")) as deck:
        match = re.search(r"^\s*pad\s*=\s*input\((\d+)", deck.read(), re.MULTILINE)
        if match:
            numbers["Pad"] = int(match.group(1))
    missing = [name for name in REMOVED_LAYERS if name not in numbers]
    if missing:
        raise RuntimeError("no GDS layer number in the kit for " + ", ".join(missing))
    return numbers


def removed_shapes(gds, numbers):
    layout = kdb.Layout()
    layout.read(gds)
    counts = {name: 0 for name in numbers}
    by_number = {number: name for name, number in numbers.items()}
    for index in layout.layer_indexes():
        name = by_number.get(layout.get_info(index).layer)
        if name is None:
            continue
        for cell in layout.each_cell():
            counts[name] += cell.shapes(index).size()
    return counts


# TECHNOLOGY LEF
def read_routing_layers(lef):
    layers = {}
    with open(lef) as text:
        body = text.read()
    for name, block in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", body, re.MULTILINE | re.DOTALL):
        if not re.search(r"^\s*TYPE ROUTING\s*;", block, re.MULTILINE):
            continue
        number = lambda key: float(re.search(r"^\s*%s\s+([\d.]+)" % key, block, re.MULTILINE).group(1))
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+((?:\s+WIDTH\s+[\d.]+\s+[\d.]+)+)\s*;", block)
        rows = [(float(w), float(s)) for w, s in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))] if table else []
        layers[name] = {
            "direction": re.search(r"DIRECTION\s+(\w+)", block).group(1),
            "pitch": number("PITCH"),
            "width": number("WIDTH"),
            "spacing": number("SPACING") if re.search(r"^\s*SPACING\s+[\d.]+\s*;", block, re.MULTILINE) else 0.0,
            "table": rows,
        }
    return layers


def spacing_to(layer, width):
    spacing = layer["spacing"]
    for threshold, value in layer["table"]:
        if width > threshold or threshold == 0.0:
            spacing = max(spacing, value)
    return spacing


# ROUTED DEF
def read_def_supply(path):
    units = 1000.0
    die = None
    tracks = {}
    section = []
    in_special = False
    with open(path) as text:
        for line in text:
            if in_special:
                if line.startswith("END SPECIALNETS"):
                    break
                section.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(v) for v in re.findall(r"-?\d+", line)]
                xs, ys = values[0::2], values[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("TRACKS"):
                axis, start, count, step, layer = re.match(
                    r"TRACKS (\w) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line).groups()
                tracks.setdefault((layer, axis), (float(start) / units, int(count), float(step) / units))
            elif line.startswith("SPECIALNETS"):
                in_special = True
    if die is None:
        raise RuntimeError("no DIEAREA in " + path)
    die = tuple(value / units for value in die)

    rects = defaultdict(list)
    for statement in "".join(section).split(";"):
        tokens = re.findall(r"[()]|[^\s()]+", statement)
        if not tokens or tokens[0] != "-":
            continue
        uses = [tokens[i + 1] for i in range(len(tokens) - 1) if tokens[i] == "USE"]
        if not SUPPLY_USES.intersection(uses):
            continue
        rects_of_net(tokens, units, rects)
    return die, tracks, rects


def rects_of_net(tokens, units, rects):
    layer = None
    width = 0.0
    points = []

    def flush():
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width / 2
            if x1 == x2 and width > 0:
                rects[layer].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            elif y1 == y2 and width > 0:
                rects[layer].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        points.clear()

    def point(at):
        close = tokens.index(")", at)
        x, y = tokens[at + 1:at + 3]
        last = points[-1] if points else (None, None)
        x = last[0] if x == "*" else float(x) / units
        y = last[1] if y == "*" else float(y) / units
        return (x, y), close + 1

    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            flush()
            if token == "SHIELD":
                i += 1
            layer, width = tokens[i + 1], float(tokens[i + 2]) / units
            i += 3
        elif token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
            i += 3
        elif token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("RECT", "POLYGON"):
            flush()
            shape_layer = tokens[i + 2]
            i += 3
            corners = []
            while i < len(tokens) and tokens[i] == "(":
                corner, i = point(i)
                corners.append(corner)
            xs, ys = [c[0] for c in corners], [c[1] for c in corners]
            rects[shape_layer].append((min(xs), min(ys), max(xs), max(ys)))
            layer = None
        elif token == "+":
            flush()
            layer = None
            i += 1
        elif token == "(" and layer is not None:
            corner, i = point(i)
            points.append(corner)
        else:
            i += 1
    flush()


# A track is taken by a strap wherever a minimum-width wire on it would
# overlap the strap or stand closer than the spacing that the strap's width
# asks for. Shares are of track length, so a strap that covers part of the
# die counts in part.
def power_share(name, layer, die, tracks, rects):
    vertical = layer["direction"] == "VERTICAL"
    axis = "X" if vertical else "Y"
    pitch = layer["pitch"]
    low, high = (die[0], die[2]) if vertical else (die[1], die[3])
    along_low, along_high = (die[1], die[3]) if vertical else (die[0], die[2])
    start = tracks[(name, axis)][0] if (name, axis) in tracks else low + pitch / 2
    first = int(-(-(low - start) // pitch))
    last = int((high - start) // pitch)
    count = last - first + 1

    taken = defaultdict(list)
    for x1, y1, x2, y2 in rects.get(name, []):
        across = (x1, x2) if vertical else (y1, y2)
        along = (y1, y2) if vertical else (x1, x2)
        spacing = spacing_to(layer, min(x2 - x1, y2 - y1))
        reach = spacing + layer["width"] / 2
        lowest = int((across[0] - reach - start) // pitch) + 1
        highest = int(-(-(across[1] + reach - start) // pitch)) - 1
        span = (max(along[0] - spacing, along_low), min(along[1] + spacing, along_high))
        for k in range(max(lowest, first), min(highest, last) + 1):
            taken[k].append(span)

    length = 0.0
    for spans in taken.values():
        spans.sort()
        end = None
        for a, b in spans:
            if end is None or a > end:
                length += b - a
                end = b
            elif b > end:
                length += b - end
                end = b
    return 100.0 * length / (count * (along_high - along_low)), len(rects.get(name, [])), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF of the derived platform")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    failures = []

    # REMOVED LAYERS IN THE GDS
    try:
        numbers = removed_layer_numbers(args.kit)
        counts = removed_shapes(args.gds, numbers)
        found = ["%s (%d) %d" % (name, numbers[name], counts[name]) for name in REMOVED_LAYERS if counts[name]]
        names = ", ".join("%s (%d)" % (name, numbers[name]) for name in REMOVED_LAYERS)
        if found:
            failures.append("removed_layers")
            print("FAIL removed_layers shapes on " + ", ".join(found) + " in " + args.gds)
        else:
            print("PASS removed_layers no shape on %s in %s" % (names, args.gds))
    except Exception as error:
        failures.append("removed_layers")
        print("FAIL removed_layers cannot check %s: %s" % (args.gds, error))

    # POWER SHARE OF TRACKS
    try:
        layers = read_routing_layers(args.lef)
        die, tracks, rects = read_def_supply(args.def_file)
        for name, limit in SHARE_LIMITS.items():
            share, shapes, count = power_share(name, layers[name], die, tracks, rects)
            verdict = "PASS" if share <= limit else "FAIL"
            if verdict == "FAIL":
                failures.append("power_share_" + name)
            print("%s power_share_%s %.2f%% of %d tracks (limit %.0f%%), %d supply shapes" % (
                verdict, name, share, count, limit, shapes))
    except Exception as error:
        failures.append("power_share")
        print("FAIL power_share cannot check %s: %s" % (args.def_file, error))

    if failures:
        print("FAIL stack %d item(s): %s" % (len(failures), " ".join(failures)))
        return 1
    print("PASS stack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
