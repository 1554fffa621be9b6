# Revision B of release 1.3, the north strip given up: release 1.2's layout of B with the fix in metal alone.
include = ["signoff/gnss_engine.limits.toml", "signoff/gnss_engine_common.toml", "signoff/gnss_engine_b_power.toml"]
design = "design.json"

[files]
synth = "build/gnss_engine/synth/gnss_engine.v"
def = "build/gnss_engine/B/final.def"
gds = "build/gnss_engine/B/final.gds"

[vars]
base = "build/release_1.2/build/gnss_engine"

[frozen]
start = "$base/B/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.3 is made on release 1.2's base masks of revision B, so every cell and fill cell keeps its master and place, and the pins and the outline stay as they were"
