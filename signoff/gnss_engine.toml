# Revision A of release 2.0, new base layers built by the flow from the RTL. The feed points of the IR check lie
# where the chip's TopMetal2 straps would cross our TopMetal1 supply pins, and follow the layout, so they are
# generated into a file of their own. Revision B shares every setting but its files.
include = ["signoff/gnss_engine.limits.toml", "signoff/gnss_engine_common.toml", "signoff/gnss_engine_power.toml"]
design = "design.json"

[files]
synth = "build/gnss_engine/synth/gnss_engine.v"
def = "build/gnss_engine/A/final.def"
gds = "build/gnss_engine/A/final.gds"
