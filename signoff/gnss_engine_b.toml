# Revision B of release 2.0, the north strip given up, from revision A's routed layout and netlist.
include = ["signoff/gnss_engine.limits.toml", "signoff/gnss_engine_common.toml", "signoff/gnss_engine_b_power.toml"]
design = "design.json"

[files]
synth = "build/gnss_engine/synth/gnss_engine.v"
def = "build/gnss_engine/B/final.def"
gds = "build/gnss_engine/B/final.gds"

[frozen]
start = "build/gnss_engine/A/final.def"
keep = ["logic", "pin_order"]
reason = "revision B is revision A's netlist with buffers and sizes changed alone, and keeps the order of the pins on every edge"
