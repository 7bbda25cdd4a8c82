#!/usr/bin/env python3
# Usage: netlist_break_scan.py IN.v OUT.v CHAIN
# The middle flop of the chain gets its own QN on its SI, as before the
# chains were stitched, so the chain stops there.

import importlib.util
import os
import re
import sys

source_file, target_file, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])

spec = importlib.util.spec_from_file_location("check_scan", os.path.join(os.path.dirname(__file__), "check_scan.py"))
check_scan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_scan)

ports, instances, assigns, netlist, spans = check_scan.read_netlist(source_file)
chains, _ = check_scan.trace_chains(instances, assigns, chain + 1)
flops = chains[chain]["flops"]
if chains[chain]["problem"] or len(flops) < 3:
    sys.exit("chain %d cannot be traced in %s" % (chain, source_file))
name = flops[len(flops) // 2][0]
connections = next(pins for cell, instance, pins in instances if instance == name)

start, end = spans[name]
instance_text = netlist[start:end]
broken = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % connections["QN"], instance_text)
with open(target_file, "w") as text:
    text.write(netlist[:start] + broken + netlist[end:])
print("%s: SI of %s now reads %s" % (target_file, name, connections["QN"]))
