#!/usr/bin/env python3

import argparse
import re
import sys

# The simulator writes the activity of the nets of the flat netlist, while
# OpenROAD's reader annotates pins of instances. Each net's figures are
# copied to every cell pin on it, under an instance scope of its own.

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.DOTALL)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# NETLIST
# One flat module: every statement whose first word is not a keyword is an
# instance, with named connections. A bus connection is split into bits,
# numbered from the pin's most significant bit down, since every bus pin
# of the netlist is connected in full.
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = []
    for cell, name, connections in STATEMENT.findall(body):
        if cell in KEYWORDS:
            continue
        pins = []
        for pin, net in CONNECTION.findall(connections.strip()):
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                pins += [("%s[%d]" % (pin, len(bits) - 1 - k), bit) for k, bit in enumerate(bits)]
            else:
                pins.append((pin, net))
        instances.append((plain(name), pins))
    return instances


# SIMULATOR ACTIVITY
# The nets directly under the design's scope, by name without escapes.
def read_activity(path, scope):
    nets = {}
    header = []
    depth = 0
    path_names = []
    with open(path) as source:
        lines = source.read().splitlines()
    target = scope.split(".")
    for line in lines:
        stripped = line.strip()
        opened = re.match(r"^\(INSTANCE\s+(\S+)", stripped)
        if opened:
            path_names.append(opened.group(1).replace("\\", ""))
            continue
        if stripped == ")" and path_names:
            if depth == 0:
                path_names.pop()
            else:
                depth -= 1
            continue
        if stripped.startswith("(NET"):
            depth += 1
            continue
        if not path_names:
            if stripped.startswith(("(DURATION", "(TIMESCALE", "(DIVIDER", "(SAIFVERSION", "(DIRECTION")):
                header.append(stripped)
            continue
        if path_names == target:
            figures = re.match(r"^\((\S+)\s+(\(T0.*\))\)$", stripped)
            if figures:
                nets[figures.group(1).replace("\\", "")] = figures.group(2)
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, help="the simulator's SAIF, by nets")
    parser.add_argument("--scope", required=True, help="the design instance in the simulation, such as tb.dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, nets = read_activity(args.activity, args.scope)
    if not nets:
        print("FAIL saif-pins: no nets under %s in %s" % (args.scope, args.activity))
        return 1
    instances = read_netlist(args.netlist)
    if not instances:
        print("FAIL saif-pins: no instances in %s" % args.netlist)
        return 1

    pins = 0
    found = 0
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        for name in args.scope.split("."):
            out.write("(INSTANCE %s\n" % name)
        out.write("(NET\n")
        for net, figures in sorted(nets.items()):
            out.write("(%s %s)\n" % (saif_name(net), figures))
        out.write(")\n")
        for name, connections in instances:
            lines = []
            for pin, net in connections:
                pins += 1
                figures = nets.get(plain(net))
                if figures is None:
                    continue
                found += 1
                lines.append("(%s %s)" % (saif_name(pin), figures))
            if lines:
                out.write("(INSTANCE %s\n(NET\n%s\n)\n)\n" % (name, "\n".join(lines)))
        out.write(")\n" * len(args.scope.split(".")))
        out.write(")\n")
    share = 100.0 * found / pins if pins else 0.0
    print("saif-pins %d instances, %d of %d cell pins on simulated nets (%.1f%%)" % (len(instances), found, pins, share))
    return 0


if __name__ == "__main__":
    sys.exit(main())
