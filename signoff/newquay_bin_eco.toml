include = ["signoff/newquay_bin.limits.toml", "signoff/common.toml"]
design = "eco/design.json"

# The same block as release 1.1, so its figures are recorded under the same
# name and the record check holds 1.2 to 1.1's figures.
name = "newquay_bin"

# The ECO's layout and the release 1.1 layout that it starts from.
[vars]
flow = "build/eco/flow"
base = "build/flow"

[files]
synth = "build/eco/synth/newquay_bin.v"
def = "$flow/6_final.def"
gds = "$flow/results/asap7/newquay_bin/base/6_final.gds"

# A metal-only change: every cell of 1.1, its place and the fill stay.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]
