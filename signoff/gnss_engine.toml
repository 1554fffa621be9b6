# Revision A of release 1.3: release 1.2's layout with a fix in metal alone. The feed points of the IR check lie
# where the chip's TopMetal2 straps would cross our TopMetal1 supply pins, and follow the layout, so they are
# generated into a file of their own. Revision B shares every setting but its files.
include = ["signoff/gnss_engine.limits.toml", "signoff/gnss_engine_common.toml", "signoff/gnss_engine_power.toml"]
design = "design.json"

[files]
synth = "build/gnss_engine/synth/gnss_engine.v"
def = "build/gnss_engine/A/final.def"
gds = "build/gnss_engine/A/final.gds"

[vars]
base = "build/release_1.2/build/gnss_engine"

[frozen]
start = "$base/A/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.3 is made on release 1.2's base masks of revision A, so every cell and fill cell keeps its master and place, and the pins and the outline stay as they were"
