include = "signoff/gnss_engine.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/gnss_engine/synth/gnss_engine.v"
def = "build/gnss_engine/A/final.def"
gds = "build/gnss_engine/A/final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/gnss_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gnss_engine.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the ports stand in the RTL with outputs tied low"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the slave ignores the AXI protection attributes, and registers are whole words, so the byte address bits select nothing"
