include = ["signoff/newquay_bin.limits.toml", "signoff/common.toml"]
design = "design.json"

# The layout's folder, which make signoff gives as the Makefile's FLOW_DIR.
[vars]
flow = "build/flow"

[files]
synth = "build/synth/newquay_bin.v"
def = "$flow/6_final.def"
gds = "$flow/results/asap7/newquay_bin/base/6_final.gds"

# Release 2.0 has new base layers inside release 1.2's outline and pins,
# which the chip's floorplan is closed around. The start is release 1.2's
# die, core rows and pins, written from its final DEF by
# scripts/frozen_start.py.
[frozen]
start = "signoff/release_1_2.def"
keep = ["ports", "pins", "pin_order", "outline"]
