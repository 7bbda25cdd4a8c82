include = ["signoff/newquay_bin.limits.toml", "signoff/common.toml"]
design = "design.json"

# The layout's folder, which make signoff gives as the Makefile's FLOW_DIR.
[vars]
flow = "build/flow"

[files]
synth = "build/synth/newquay_bin.v"
def = "$flow/6_final.def"
gds = "$flow/results/asap7/newquay_bin/base/6_final.gds"
