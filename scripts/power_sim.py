#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_xstate import MODELS, RTL_MODELS, cell_models

IDLE_BENCH = "tests/power/idle_tb.sv"
GATE_PROBE = "tests/power/gate_enables.sv"


def run(command, log):
    with open(log, "w") as output:
        code = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        return code, output.read()


def fail(message):
    print("FAIL " + message)
    return 1


def simulator_command(template, **fields):
    return [word.format(**fields) for word in shlex.split(template)]


# ACTIVITY
# A netlist runs under the locked testbench's workload or under the idle
# driver, and the simulator writes the switching activity of the design
# for the power report. The idle window starts at a fixed core cycle, one
# cycle after the driver's own count reaches it.
def activity(args):
    if not os.path.isfile(args.netlist):
        return fail("activity: no netlist %s" % args.netlist)
    with open(args.design) as text:
        design = json.load(text)
    files = [args.netlist] + cell_models(args.cells, os.path.join(args.out, "cells")) + MODELS
    period_ns = design["clocks"][0]["period_ns"]
    if args.run == "workload":
        top = design["bench"]["top"]
        files += design["bench"]["files"]
        plusargs = ["+test=workload"]
        start_ps = 0
        passed = r"^BENCH PASS"
        failed = "BENCH FAIL"
    else:
        top = "idle_tb"
        files += [IDLE_BENCH]
        plusargs = ["+start_cycle=%d" % args.start_cycle, "+idle_cycles=%d" % args.idle_cycles]
        start_ps = round((args.start_cycle + 1) * period_ns * 1000)
        passed = r"^IDLE PASS"
        failed = "IDLE FAIL"
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    if os.path.exists(args.saif):
        os.remove(args.saif)
    command = simulator_command(args.simulator, files=file_list, top=top, saif=args.saif,
                                scope=top + ".dut", start_ps=start_ps)
    log = os.path.join(args.out, "simulation.log")
    code, text = run(command + shlex.split(args.netlist_options) + plusargs, log)
    if code != 0 or not re.search(passed, text, re.MULTILINE) or failed in text:
        for line in [line for line in text.splitlines() if "error" in line.lower() or "FAIL" in line][:10]:
            print("  " + line)
        return fail("activity: the %s run failed (exit %d), see %s" % (args.run, code, log))
    if not os.path.isfile(args.saif) or os.path.getsize(args.saif) == 0:
        return fail("activity: the simulator wrote no activity to %s" % args.saif)
    for line in text.splitlines():
        if line.startswith("FIGURE cycles") or line.startswith("FIGURE idle_"):
            print("activity " + line.split(" ", 1)[1])
    print("activity %s run passed, window from %d ps, scope %s.dut" % (args.run, start_ps, top))
    return 0


# GATE ENABLES
# The RTL runs under the locked testbench with a probe bound to every
# clock gate, which prints its enabled cycles and all cycles at the end.
def gates(args):
    with open(args.design) as text:
        design = json.load(text)
    files = design["files"] + RTL_MODELS + MODELS + design["bench"]["files"] + [GATE_PROBE]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    command = simulator_command(args.simulator, files=file_list, top=design["bench"]["top"])
    log = os.path.join(args.out, "simulation.log")
    code, text = run(command + ["+test=" + args.test], log)
    if code != 0 or not re.search(r"^BENCH PASS", text, re.MULTILINE) or "BENCH FAIL" in text:
        return fail("gate-enables: the %s run failed (exit %d), see %s" % (args.test, code, log))
    counts = re.findall(r"^GATE (\S+) (\d+) (\d+)$", text, re.MULTILINE)
    if not counts:
        return fail("gate-enables: no clock gate reported its enables, see %s" % log)
    total_enabled = 0
    total_cycles = 0
    for path, enabled, cycles in sorted(counts):
        if int(cycles) == 0:
            return fail("gate-enables: %s saw no clock edge" % path)
        name = re.sub(r"^%s\.dut\.|\.u_enables$" % design["bench"]["top"], "", path)
        print("gate_enable %s %.4f" % (name, int(enabled) / int(cycles)))
        total_enabled += int(enabled)
        total_cycles += int(cycles)
    print("gate_enable_gates %d" % len(counts))
    print("gate_enable_mean %.4f" % (total_enabled / total_cycles))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top}, and for activity {saif}, {scope} and {start_ps}")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    active = commands.add_parser("activity")
    active.add_argument("--run", choices=["workload", "idle"], required=True)
    active.add_argument("--netlist", required=True)
    active.add_argument("--saif", required=True)
    active.add_argument("--netlist-options", default="")
    active.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms", "asap7", "verilog", "stdcell"))
    active.add_argument("--start-cycle", type=int, default=1000)
    active.add_argument("--idle-cycles", type=int, default=10000)
    enables = commands.add_parser("gates")
    enables.add_argument("--test", default="workload")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    return activity(args) if args.command == "activity" else gates(args)


if __name__ == "__main__":
    sys.exit(main())
