#!/usr/bin/env python3

import argparse
import importlib.util
import os
import random
import re
import shlex
import subprocess
import sys

TOP = "newquay_bin"
BENCH_TOP = "scan_tb"
MODELS = ["sim/ICGx1_ASAP7_75t_L.sv", "sim/fakeram7_64x256.sv", "sim/fakeram7_64x28.sv"]
CLOCKS = ["core_clk", "reg_clk"]
INVERTING = re.compile(r"^(CK)?INV")
BUFFERING = re.compile(r"^(CK)?(BUF|HB)")
LOCKUP = re.compile(r"^DLL")


# NETLIST
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//.*", "", text)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % TOP, text, re.DOTALL)
    if not module:
        raise ValueError("no module %s in %s" % (TOP, path))
    body = module.group(1)

    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.MULTILINE):
        for name in names.split(","):
            size = 1
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                size = abs(high - low) + 1
            ports.append((direction, name.strip(), size))

    instances = []
    spans = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for found in pattern.finditer(text, module.start(1), module.end(1)):
        cell, name, pins = found.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances.append((cell, name, connections))
        spans[name] = found.span()
    assigns = {left: right for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.MULTILINE)}
    return ports, instances, assigns, text, spans


# SHIFT CONE
# In shift the scan flops take SI, and the clock gates open through SE, so
# the simulation keeps only the cells that drive SI, SE, CLK and scan_out.
# D pins and gate enables are tied low in the copy. The rest of the netlist
# cannot change a shifted bit, and dropping it cuts the simulator's build
# from about a quarter of an hour to minutes.
def shift_cone(instances, assigns, text, spans, count, path):
    driver = {}
    for cell, name, connections in instances:
        for pin, net in connections.items():
            if is_output_pin(cell, pin):
                driver[net] = (cell, name, connections)
    tied = {"SDF": "D", "ICG": "ENA"}
    pending = ["scan_out[%d]" % chain for chain in range(count)]
    for cell, name, connections in instances:
        if cell.startswith("SDF"):
            pending += [connections["SI"], connections["SE"], connections["CLK"]]
    kept, seen = set(), set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in assigns:
            pending.append(assigns[net])
        if net not in driver:
            continue
        cell, name, connections = driver[net]
        kept.add(name)
        for pin, source in connections.items():
            if not is_output_pin(cell, pin) and tied.get(cell[:3]) != pin:
                pending.append(source)

    pieces, last = [], 0
    for cell, name, connections in instances:
        start, end = spans[name]
        pieces.append(text[last:start])
        if name in kept:
            statement = text[start:end]
            if cell[:3] in tied:
                statement = re.sub(r"\.%s\([^()]*\)" % tied[cell[:3]], ".%s(1'b0)" % tied[cell[:3]], statement)
            pieces.append(statement)
        last = end
    pieces.append(text[last:])
    with open(path, "w") as copy:
        copy.write("".join(pieces))
    return len(kept)


def is_output_pin(cell, pin):
    if cell.startswith("SDF"):
        return pin == "QN"
    if cell.startswith("ICG"):
        return pin == "GCLK"
    if cell.startswith("fakeram"):
        return pin.startswith("rd_out")
    if LOCKUP.match(cell):
        return pin == "Q"
    return pin in ("Y", "QN", "CON", "SN", "H", "L")


# CHAINS
# Each chain is traced back from its scan output through the scan flops'
# SI pins, through the buffers and inverters that repair put on the way, and
# through the lockup latches between clock groups, which pass the bit on
# within the cycle and count as no stage.
def trace_chains(instances, assigns, count):
    driver = {}
    for cell, name, connections in instances:
        for pin, net in connections.items():
            if is_output_pin(cell, pin):
                driver[net] = (cell, name, connections)

    def clock_of(net):
        seen = set()
        while net not in CLOCKS:
            if net in seen or (net not in driver and net not in assigns):
                return None
            seen.add(net)
            if net in assigns:
                net = assigns[net]
                continue
            cell, name, connections = driver[net]
            net = connections.get("CLK", connections.get("A"))
        return net

    chains = []
    for chain in range(count):
        net = "scan_out[%d]" % chain
        flops, inverted, seen, problem = [], False, set(), None
        while net != "scan_in[%d]" % chain:
            if net in seen:
                problem = "a loop at %s" % net
                break
            seen.add(net)
            if net in assigns:
                net = assigns[net]
                continue
            if net not in driver:
                problem = "net %s has no driver" % net
                break
            cell, name, connections = driver[net]
            if cell.startswith("SDF"):
                flops.append((name, clock_of(connections["CLK"])))
                inverted = not inverted
                net = connections["SI"]
            elif INVERTING.match(cell) or BUFFERING.match(cell):
                inverted ^= bool(INVERTING.match(cell))
                net = connections["A"]
            elif LOCKUP.match(cell):
                net = connections["D"]
            else:
                problem = "%s %s drives %s" % (cell, name, net)
                break
        chains.append({"flops": flops[::-1], "inverted": inverted, "problem": problem,
                       "clocks": sorted({clock or "none" for _, clock in flops})})
    scan_flops = sum(1 for cell, _, _ in instances if cell.startswith("SDF"))
    return chains, scan_flops


# CELL MODELS
# The four-state check's copies of the kit's models, without the kit's
# clock gate, because the project's own model of that cell is used. Each
# flop's output gets a delay of 1 ns. Without it a gated clock, which the
# simulator derives a step after its root, lets a flop on it take the bit
# that an ungated flop before it has just taken, and the chain looks short.
def cell_models(kit, out):
    spec = importlib.util.spec_from_file_location("check_xstate", os.path.join(os.path.dirname(__file__), "check_xstate.py"))
    xstate = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(xstate)
    files = xstate.cell_models(kit, out)
    for path in files:
        with open(path) as model:
            text = model.read()
        text = re.sub(r"^\s*module\s+ICGx1_ASAP7_75t_L\b.*?^\s*endmodule\b", "", text, flags=re.MULTILINE | re.DOTALL)
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", text)
        with open(path, "w") as model:
            model.write(text)
    return files


# TESTBENCH
# Both clocks run at 10 ns, aligned, with scan_en high and every other
# input low. The bench writes scan_out just before each falling edge and
# then applies the next word of the pattern, so word k leaves a chain of L
# flops in the word written in cycle k + L.
def write_bench(path, ports, pattern_file, cycles):
    lines = ["`timescale 1ns/10ps", "module %s;" % BENCH_TOP]
    for direction, name, size in ports:
        width = "[%d:0] " % (size - 1) if size > 1 else ""
        lines.append("  %s %s%s;" % ("logic" if direction == "input" else "wire", width, name))
    lines += ["  logic [31:0] pattern [%d];" % cycles, "  integer out;", ""]
    lines.append("  %s dut (%s);" % (TOP, ", ".join(".%s(%s)" % (name, name) for _, name, _ in ports)))
    lines += ["", "  always #5 core_clk = ~core_clk;", "  always #5 reg_clk = ~reg_clk;", ""]
    lines += ["  initial begin", '    $readmemh("%s", pattern);' % pattern_file]
    for direction, name, size in ports:
        if direction == "input" and name not in ("scan_en", "scan_in"):
            lines.append("    %s = '0;" % name)
    lines += [
        "    scan_en = 1'b1;",
        "    scan_in = pattern[0];",
        '    out = $fopen("scan_out.txt", "w");',
        "    for (int cycle = 1; cycle < %d; cycle++) begin" % cycles,
        "      @(negedge core_clk);",
        '      $fwrite(out, "%h\\n", scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


# The first delay at which a chain's output follows its input, true or
# inverted, for a run of cycles.
def first_delay(shifted_in, shifted_out, last, run):
    for delay in range(1, last):
        for flip in (0, 1):
            if all(shifted_out[cycle] == shifted_in[cycle - delay] ^ flip for cycle in range(delay, delay + run)):
                return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--margin", type=int, default=256, help="cycles compared beyond the longest chain")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole", action="store_true", help="simulate the whole netlist, not only the shift cone")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    if not os.path.isfile(args.netlist):
        print("FAIL scan cannot run: no netlist %s" % args.netlist)
        return 1
    ports, instances, assigns, netlist_text, spans = read_netlist(args.netlist)
    chains, scan_flops = trace_chains(instances, assigns, args.chains)

    # STRUCTURE
    failed = set()
    names = [name for chain in chains for name, _ in chain["flops"]]
    for index, chain in enumerate(chains):
        if chain["problem"]:
            failed.add(index)
            print("FAIL scan chain %d: not traced from scan_out to scan_in, %s" % (index, chain["problem"]))
        elif len(chain["clocks"]) != 1 or chain["clocks"][0] == "none":
            failed.add(index)
            print("FAIL scan chain %d: flops of clocks %s" % (index, " ".join(chain["clocks"])))
    if len(names) != scan_flops or len(set(names)) != len(names):
        print("FAIL scan coverage: %d scan flops, %d places in chains, %d distinct flops in them" %
              (scan_flops, len(names), len(set(names))))
        failed.add("coverage")
    for clock in CLOCKS:
        lengths = [len(chain["flops"]) for chain in chains if chain["clocks"] == [clock] and not chain["problem"]]
        if not lengths:
            continue
        print("INFO scan %s: %d chains of %d to %d flops" % (clock, len(lengths), min(lengths), max(lengths)))
        if max(lengths) - min(lengths) > 1:
            print("FAIL scan balance %s: chains of %d to %d flops" % (clock, min(lengths), max(lengths)))
            failed.add(clock)

    # SIMULATION
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + args.margin + 1
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(32) for _ in range(cycles)]
    pattern_file = os.path.join(out, "pattern.hex")
    with open(pattern_file, "w") as words:
        words.write("".join("%08x\n" % word for word in pattern))
    bench = os.path.join(out, "scan_tb.sv")
    write_bench(bench, ports, pattern_file, cycles)
    netlist = os.path.abspath(args.netlist)
    if not args.whole:
        netlist = os.path.join(out, "shift_cone.v")
        kept = shift_cone(instances, assigns, netlist_text, spans, args.chains, netlist)
        print("INFO scan simulation of the shift cone: %d of %d cells" % (kept, len(instances)))
    files = [netlist] + cell_models(args.cells, os.path.join(out, "cells")) \
        + [os.path.abspath(model) for model in MODELS] + [bench]

    # The kit's models trip many of the simulator's lint warnings, so only
    # errors stop the build. The run is short, so the C++ is compiled
    # without optimization, which saves most of the compile time.
    build = os.path.join(out, "obj")
    command = shlex.split(args.verilator) + [
        "--binary", "--timing", "--timescale", "1ns/10ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", BENCH_TOP, "-j", str(args.threads), "--Mdir", build, "-o", "scan_sim",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "--x-assign", "unique", "--x-initial", "unique"] + files
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            print("FAIL scan cannot run: the simulator did not build, see %s" % os.path.join(out, "build.log"))
            return 1
    with open(os.path.join(out, "run.log"), "w") as log:
        code = subprocess.call([os.path.join(build, "scan_sim"), "+verilator+rand+reset+2",
                                "+verilator+seed+%d" % args.seed], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    strobes_file = os.path.join(out, "scan_out.txt")
    if code != 0 or not os.path.isfile(strobes_file):
        print("FAIL scan cannot run: the simulation exited %d, see %s" % (code, os.path.join(out, "run.log")))
        return 1
    with open(strobes_file) as words:
        strobes = [0] + [int(line, 16) for line in words.read().split()]
    if len(strobes) != cycles:
        print("FAIL scan: %d cycles written, %d expected" % (len(strobes), cycles))
        return 1

    # Word k of the pattern must come out in cycle k + L, inverted where the
    # chain inverts an odd number of times.
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        shifted_in = [(word >> index) & 1 for word in pattern]
        shifted_out = [(word >> index) & 1 for word in strobes]
        flip = int(chain["inverted"])
        wrong = [cycle for cycle in range(length, cycles) if shifted_out[cycle] != shifted_in[cycle - length] ^ flip]
        if wrong or chain["problem"]:
            failed.add(index)
            delay = first_delay(shifted_in, shifted_out, cycles - args.margin, args.margin)
            print("FAIL scan chain %d: %d flops traced, %d of %d cycles wrong, the pattern returns after %s cycles" %
                  (index, length, len(wrong), cycles - length, delay if delay else "no number of"))
        else:
            print("PASS scan chain %d: %s, %d flops, the pattern returns %s after exactly %d cycles" %
                  (index, chain["clocks"][0], length, "inverted" if flip else "true", length))

    if failed:
        print("FAIL scan: %d chains or checks failed" % len(failed))
        return 1
    print("PASS scan: %d chains hold all %d scan flops, %d cycles shifted" % (args.chains, scan_flops, cycles - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
