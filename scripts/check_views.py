#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

TOP = "newquay_bin"
TOP_LAYER = "M7"
SUPPLY_PINS = {"VDD", "VSS"}
CLOCKS = ["core_clk", "reg_clk"]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as text:
        return text.read()


# NETLIST PORTS
def netlist_ports(path):
    text = re.sub(r"//.*", "", read(path))
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % TOP, text, re.DOTALL)
    if not module:
        raise ValueError("no module %s in %s" % (TOP, path))
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);",
                                   module.group(1), re.MULTILINE):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                ports.update("%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def compare_ports(view, found, ports):
    missing = sorted(ports - found)
    extra = sorted(found - ports)
    faults = []
    if missing:
        faults.append("%d netlist ports missing (%s)" % (len(missing), ", ".join(missing[:5])))
    if extra:
        faults.append("%d pins that the netlist lacks (%s)" % (len(extra), ", ".join(extra[:5])))
    return faults


# TECHNOLOGY LAYERS
# Every layer of the technology LEF, and the routing and cut layers in its
# order, so that a layer above the top one can be told apart from the
# implant layers that an abstract may also block.
def stack_order(tech_lef):
    known, order = set(), []
    for name, kind in re.findall(r"^LAYER (\S+)\s*$.*?^\s*TYPE (\w+)\s*;", read(tech_lef), re.MULTILINE | re.DOTALL):
        known.add(name)
        if kind in ("ROUTING", "CUT") and name not in order:
            order.append(name)
    return known, order


# ABSTRACT
def check_lef(path, tech_lef, ports, die):
    text = read(path)
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (TOP, TOP), text, re.MULTILINE | re.DOTALL)
    if not macro:
        return ["no MACRO %s" % TOP], ""
    body = macro.group(1)
    faults = []
    known, order = stack_order(tech_lef)
    if TOP_LAYER not in order:
        return ["%s is not a layer of %s" % (TOP_LAYER, tech_lef)], ""
    top_index = order.index(TOP_LAYER)

    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.MULTILINE | re.DOTALL):
        pins[name] = set(re.findall(r"LAYER (\S+)", pin))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
    blocked = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()

    used = set().union(blocked, *pins.values())
    above = sorted(layer for layer in used if layer not in known or (layer in order and order.index(layer) > top_index))
    if above:
        faults.append("layers above %s or outside the technology: %s" % (TOP_LAYER, ", ".join(above)))
    highest = max((order.index(layer) for layer in used if layer in order), default=-1)
    if highest < top_index:
        faults.append("nothing on %s" % TOP_LAYER)
    open_layers = [layer for layer in order[:top_index + 1] if layer not in blocked]
    if open_layers:
        faults.append("not blocked: %s" % ", ".join(open_layers))
    for supply in sorted(SUPPLY_PINS):
        if supply not in pins:
            faults.append("no supply pin %s" % supply)
        elif pins[supply] != {TOP_LAYER}:
            faults.append("supply pin %s on %s" % (supply, ", ".join(sorted(pins[supply]))))
    faults += compare_ports("lef", set(pins) - SUPPLY_PINS, ports)

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
    if not size:
        faults.append("no SIZE")
    elif die and any(abs(float(a) - b) > 0.001 for a, b in zip(size.groups(), die)):
        faults.append("SIZE %s x %s against the die's %.3f x %.3f um" % (size.group(1), size.group(2), *die))
    detail = "%d pins, top layer %s, %s" % (len(pins), order[highest] if highest >= 0 else "none",
                                            "SIZE %s x %s um" % size.groups() if size else "no size")
    return faults, detail


def die_size(def_path):
    text = read(def_path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    values = [float(v) for v in re.search(r"DIEAREA ([^;]+);", text).group(1).replace("(", " ").replace(")", " ").split()]
    xs, ys = values[0::2], values[1::2]
    return ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)


# TIMING VIEWS
# Each corner's view must carry the operating point of the kit's library for
# that corner, so that a view written with the wrong corner loaded is caught.
def nominal(text):
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(r"^\s*%s\s*:\s*([-\d.]+)" % key, text, re.MULTILINE)
        found[key] = float(match.group(1)) if match else None
    return found


def check_liberty(path, reference, ports):
    text = read(path)
    cell = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % TOP, text, re.MULTILINE)
    if not cell:
        return ["no cell %s" % TOP], ""
    body = text[cell.end():]
    faults = []
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', body, re.MULTILINE))
    faults += compare_ports("liberty", pins - SUPPLY_PINS, ports)
    setup = len(re.findall(r"timing_type\s*:\s*setup_rising", body))
    hold = len(re.findall(r"timing_type\s*:\s*hold_rising", body))
    launch = len(re.findall(r"timing_type\s*:\s*rising_edge", body))
    if not setup or not hold or not launch:
        faults.append("%d setup, %d hold and %d clock-to-output arcs" % (setup, hold, launch))
    wanted, got = nominal(read(reference)), nominal(text)
    for key in wanted:
        if wanted[key] is None or got[key] is None or abs(wanted[key] - got[key]) > 1e-6:
            faults.append("%s %s, the kit's corner has %s" % (key, got[key], wanted[key]))
    detail = "%d pins, %d setup, %d hold and %d clock-to-output arcs, %s V, %s C" % (
        len(pins), setup, hold, launch, got["nom_voltage"], got["nom_temperature"])
    return faults, detail


# CONSTRAINTS, PARASITICS AND GDS
def check_sdc(path):
    text = read(path)
    faults = []
    periods = {}
    for clock in CLOCKS:
        match = re.search(r"^create_clock -name %s -period ([\d.]+)" % clock, text, re.MULTILINE)
        if match:
            periods[clock] = match.group(1)
        else:
            faults.append("no clock %s" % clock)
    delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.MULTILINE))
    if not delays:
        faults.append("no port delays")
    return faults, "clocks %s, %d port delays" % (", ".join("%s %s" % item for item in periods.items()), delays)


def check_spef(path):
    text = read(path)
    faults = []
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', text, re.MULTILINE)
    if not design or design.group(1) != TOP:
        faults.append("design %s" % (design.group(1) if design else "missing"))
    nets = len(re.findall(r"^\*D_NET ", text, re.MULTILINE))
    if not nets:
        faults.append("no net")
    return faults, "%d nets" % nets


def check_gds(path, die):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        return ["top cells %s" % ", ".join(tops)], ""
    box = layout.top_cell().dbbox()
    faults = []
    if die and (box.left < -0.001 or box.bottom < -0.001 or box.right > die[0] + 0.001 or box.top > die[1] + 0.001):
        faults.append("shapes outside the die: %s" % box)
    return faults, "top cell %s, %.3f x %.3f um" % (TOP, box.width(), box.height())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", help="the layout, for the die size")
    parser.add_argument("--lef")
    parser.add_argument("--tech-lef")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER:VIEW:KIT_LIBRARY")
    parser.add_argument("--sdc", action="append", default=[], help="MODE:FILE")
    parser.add_argument("--spef")
    parser.add_argument("--gds")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist)
    die = die_size(args.def_file) if args.def_file else None
    print("INFO netlist %s: %d ports" % (args.netlist, len(ports)))
    checks = []
    if args.lef:
        checks.append(("lef", args.lef, lambda: check_lef(args.lef, args.tech_lef, ports, die)))
    for entry in args.liberty:
        corner, view, reference = entry.split(":")
        checks.append(("liberty_" + corner, view, lambda view=view, reference=reference: check_liberty(view, reference, ports)))
    for entry in args.sdc:
        mode, view = entry.split(":")
        checks.append(("sdc_" + mode, view, lambda view=view: check_sdc(view)))
    if args.spef:
        checks.append(("spef", args.spef, lambda: check_spef(args.spef)))
    if args.gds:
        checks.append(("gds", args.gds, lambda: check_gds(args.gds, die)))

    failed = 0
    for name, path, check in checks:
        try:
            faults, detail = check()
        except (OSError, ValueError, AttributeError, RuntimeError) as error:
            faults, detail = ["cannot read: %s" % error], ""
        if faults:
            failed += 1
            print("FAIL views %s %s: %s" % (name, path, "; ".join(faults)))
        else:
            print("PASS views %s %s: %s" % (name, path, detail))
    if not checks:
        print("FAIL views: no view given")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
