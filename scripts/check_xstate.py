#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

TOP = "xstate_tb"
BENCH = "tests/xstate/xstate_tb.sv"
MODELS = ["sim/fakeram7_64x256.sv", "sim/fakeram7_64x28.sv"]
RTL_MODELS = ["sim/ICGx1_ASAP7_75t_L.sv"]
THRESHOLDS = ["L", "SL"]


# CELL MODELS
# The kit models only its RVT cells. The netlist uses LVT and SLVT, whose
# logic is the same, so each model is renamed for them, and the shared
# primitives are kept in the first copy only.
def cell_models(kit, out):
    os.makedirs(out, exist_ok=True)
    files = []
    for name in sorted(os.listdir(kit)):
        # dff.v holds a second model of flops that the SEQ file already has
        if not name.endswith(".v") or name == "dff.v":
            continue
        with open(os.path.join(kit, name)) as source:
            text = source.read()
        cells = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.MULTILINE | re.DOTALL)
        path = os.path.join(out, name)
        with open(path, "w") as model:
            model.write(text)
            for threshold in THRESHOLDS:
                model.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + threshold, cells))
        files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {seed} in place of the file list, top and seed")
    parser.add_argument("--netlist", help="run on this netlist instead of the RTL")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL")
    parser.add_argument("--netlist-options", default="", help="simulator options for a netlist run")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--seeds", default="1 2 3")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # FILE LIST
    if args.netlist:
        if not os.path.isfile(args.netlist):
            print("FAIL xstate cannot run: no netlist %s" % args.netlist)
            return 1
        design = "netlist " + args.netlist
        files = [args.netlist] + cell_models(args.cells, os.path.join(args.out, "cells")) + MODELS
        options = shlex.split(args.netlist_options)
        name = "netlist"
    else:
        with open(args.design) as text:
            design = "RTL"
            files = json.load(text)["files"] + RTL_MODELS + MODELS
        options = []
        name = "rtl"
    file_list = os.path.join(args.out, name + ".f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files + [BENCH]) + "\n")

    # RUNS
    failed = []
    for seed in args.seeds.split():
        command = [word.format(files=file_list, top=TOP, seed=seed) for word in shlex.split(args.simulator)]
        log = os.path.join(args.out, "%s_seed%s.log" % (name, seed))
        with open(log, "w") as output:
            code = subprocess.call(command + options, stdout=output, stderr=subprocess.STDOUT)
        with open(log) as output:
            text = output.read()
        passed = re.search(r"^XSTATE PASS (.*)$", text, re.MULTILINE)
        if code == 0 and passed and "XSTATE FAIL" not in text:
            print("PASS xstate %s seed %s: %s" % (design, seed, passed.group(1)))
        else:
            failed.append(seed)
            errors = [line for line in text.splitlines() if "error" in line.lower() or "XSTATE" in line]
            print("FAIL xstate %s seed %s: exit %d, log %s" % (design, seed, code, log))
            for line in errors[:10]:
                print("  " + line)
    if failed:
        print("FAIL xstate %s: %d of %d runs failed" % (design, len(failed), len(args.seeds.split())))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
