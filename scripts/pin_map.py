#!/usr/bin/env python3

import argparse
import re
import sys

# PORT GROUPS
# Every port of the DEF must fall in exactly one group, so that a new port
# cannot drop out of the table unseen.
GROUPS = [
    ("``prim_*``", r"prim_"),
    ("``m_axi_aw*``", r"m_axi_aw"),
    ("``m_axi_w*``", r"m_axi_w"),
    ("``m_axi_b*``", r"m_axi_b"),
    ("``s_axil_aw*``", r"s_axil_aw"),
    ("``s_axil_w*``", r"s_axil_w"),
    ("``s_axil_b*``", r"s_axil_b"),
    ("``s_axil_ar*``", r"s_axil_ar"),
    ("``s_axil_r*``", r"s_axil_r"),
    ("``irq``", r"irq$"),
    ("``core_clk``, ``reg_clk``", r"(core|reg)_clk$"),
    ("``core_rst_n``, ``reg_rst_n``", r"(core|reg)_rst_n$"),
    ("``scan_en``", r"scan_en$"),
    ("``scan_in``", r"scan_in\["),
    ("``scan_out``", r"scan_out\["),
    ("``VDD``", r"VDD$"),
    ("``VSS``", r"VSS$"),
]

# DEF READING
def read_def(path):
    units = die = None
    pins = {}
    connections = {}
    section = name = None
    collecting = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(word) for word in re.findall(r"-?\d+", line)][:4]
            elif words[0] in ("PINS", "NETS") and len(words) == 3:
                section = words[0]
                port_nets = {pin["net"] for pin in pins.values()}
            elif words[0] == "END" and words[1] in ("PINS", "NETS"):
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    name = words[1]
                    use = words[words.index("USE") + 1] if "USE" in words else None
                    pins[name] = {"net": words[4], "use": use, "shapes": []}
                elif words[:2] == ["+", "LAYER"]:
                    box = [float(word) for word in re.findall(r"-?\d+", " ".join(words[3:]))]
                    pins[name]["shapes"].append((words[2], box))
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                    pins[name]["origin"] = (float(words[3]), float(words[4]))
                    pins[name]["orient"] = words[6]
            elif section == "NETS":
                # A net's connections end at its first routing statement or at its semicolon
                if words[0] == "-":
                    name = words[1]
                    collecting = name in port_nets
                    if collecting:
                        connections[name] = []
                elif words[0] == "+":
                    collecting = False
                if collecting:
                    connections[name] += re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line)
                    collecting = ";" not in line
    if units is None or die is None or not pins:
        raise RuntimeError(f"{path}: no UNITS, DIEAREA or PINS")
    return units, [value / units for value in die], pins, connections


# SHAPES IN MICRONS
# Every pin of the layout is placed N. Another orientation would need its
# shapes turned, so the script stops on one.
def shapes(name, pin, units):
    if pin["orient"] != "N":
        raise RuntimeError(f"port {name} is placed in orientation {pin['orient']}, and only N is read")
    x0, y0 = pin["origin"]
    return [(layer, [(x0 + left) / units, (x0 + right) / units], [(y0 + bottom) / units, (y0 + top) / units])
            for layer, (left, bottom, right, top) in pin["shapes"]]


def edge_of(x, y, die, reach=1.0):
    left, bottom, right, top = die
    sides = [("west", x - left), ("east", right - x), ("south", y - bottom), ("north", top - y)]
    side, gap = min(sides, key=lambda item: item[1])
    return side if gap <= reach else None


# TABLE
def rows(units, die, pins, connections):
    table = {}
    for name in sorted(pins):
        pin = pins[name]
        matches = [label for label, pattern in GROUPS if re.match(pattern, name)]
        if len(matches) != 1:
            raise RuntimeError(f"port {name} matches {len(matches)} groups")
        label = matches[0]
        inside = [one for one in connections.get(pin["net"], []) if one != "PIN"]
        unread = pin["use"] not in ("POWER", "GROUND") and not inside
        for layer, xs, ys in shapes(name, pin, units):
            x, y = sum(xs) / 2, sum(ys) / 2
            side = edge_of(x, y, die) or "over the core"
            key = (label, unread, side, layer)
            entry = table.setdefault(key, {"ports": set(), "along": [], "shapes": []})
            entry["ports"].add(name)
            entry["along"].append(y if side in ("west", "east") else x)
            entry["shapes"].append((xs, ys))
    order = [label for label, _ in GROUPS]
    return sorted(table.items(), key=lambda item: (order.index(item[0][0]), item[0][1], item[0][2], item[0][3]))


def position(key, entry):
    if key[2] != "over the core":
        return f"{min(entry['along']):.3f} to {max(entry['along']):.3f}"
    centres = sorted((xs[0] + xs[1]) / 2 for xs, _ in entry["shapes"])
    widths = {round(xs[1] - xs[0], 3) for xs, _ in entry["shapes"]}
    pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0
    bottom = min(ys[0] for _, ys in entry["shapes"])
    top = max(ys[1] for _, ys in entry["shapes"])
    return (f"{len(centres)} straps {'/'.join(f'{w:.3f}' for w in sorted(widths))} wide at x {centres[0]:.3f} "
            f"to {centres[-1]:.3f}, {pitch:.2f} apart, from y {bottom:.3f} to {top:.3f}")


def bus_ranges(names):
    bits = {}
    for name in names:
        base, index = re.match(r"(.*?)(?:\[(\d+)\])?$", name).groups()
        bits.setdefault(base, []).append(None if index is None else int(index))
    found = []
    for base, indices in sorted(bits.items()):
        if None in indices:
            found.append(f"``{base}``")
            continue
        indices.sort()
        start = indices[0]
        for previous, index in zip(indices, indices[1:] + [None]):
            if index != previous + 1:
                found.append(f"``{base}[{previous}:{start}]``" if previous != start else f"``{base}[{start}]``")
                start = index
    return ", ".join(found)


def write_rst(table, out):
    out.write(".. Generated by make pin-map from the final DEF.\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    out.write("   * - ports\n     - pins\n     - edge\n     - layer\n     - position (um)\n")
    for key, entry in table:
        label, unread, side, layer = key
        note = " (not connected inside)" if unread else ""
        if unread:
            label = bus_ranges(entry["ports"])
        out.write(f"   * - {label}{note}\n     - {len(entry['ports'])}\n     - {side}\n     - {layer}\n"
                  f"     - {position(key, entry)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins, connections = read_def(args.def_file)
    table = rows(units, die, pins, connections)
    with open(args.out, "w") as out:
        write_rst(table, out)
    ports = sum(len(entry["ports"]) for key, entry in table if key[2] != "over the core")
    print(f"INFO pin_map {len(pins)} ports, {ports} on the edges, {len(table)} rows in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
