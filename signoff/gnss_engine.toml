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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a scan chain passes from one clock domain to another"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of both responses is always 0"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "fe_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_fe_reset.stage1", "u_fe_reset.stage2"]
reason = "each reset pin is asserted at any time and released through its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_fe_reset.stage2"]
reason = "the state of each domain's reset reaches the other domain through a two-flop synchronizer, and accept logic reads only that copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.capture_enable", "u_capture.u_capture_enable_sync.stage2", "u_capture.u_fifo.read_gray", "u_capture.u_fifo.write_gray"]
reason = "the capture enable and its returned copy are levels held until seen; the FIFO pointers are Gray-coded and change one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fifo.memory"]
to = ["u_capture.ram_write_data"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it, and is not written again until the read pointer has passed it"

# The chip's TopMetal2 straps are taken to cross the block's TopMetal1 supply pins every 151.2 um (40 rows), one
# VDD and one VSS strap in each pitch, VDD at y = 75.6 + 151.2 k and VSS at y = 151.2 k. Each crossing is a feed
# point. These points follow the outline and the grid, so they are written again when either changes.
[power]
sources.VDD = [
  ["TopMetal1", 990.48, 75.60], ["TopMetal1", 1066.08, 75.60], ["TopMetal1", 1141.68, 75.60], ["TopMetal1", 1217.28, 75.60], ["TopMetal1", 1292.88, 75.60], ["TopMetal1", 1368.48, 75.60],
  ["TopMetal1", 1444.08, 75.60], ["TopMetal1", 1519.68, 75.60], ["TopMetal1", 1595.28, 75.60], ["TopMetal1", 1670.88, 75.60], ["TopMetal1", 1746.48, 75.60], ["TopMetal1", 1822.08, 75.60],
  ["TopMetal1", 1897.68, 75.60], ["TopMetal1", 1973.28, 75.60], ["TopMetal1", 2048.88, 75.60], ["TopMetal1", 2124.48, 75.60], ["TopMetal1", 2200.08, 75.60], ["TopMetal1", 2275.68, 75.60],
  ["TopMetal1", 2351.28, 75.60],
  ["TopMetal1", 990.48, 226.80], ["TopMetal1", 1066.08, 226.80], ["TopMetal1", 1141.68, 226.80], ["TopMetal1", 1217.28, 226.80], ["TopMetal1", 1292.88, 226.80], ["TopMetal1", 1368.48, 226.80],
  ["TopMetal1", 1444.08, 226.80], ["TopMetal1", 1519.68, 226.80], ["TopMetal1", 1595.28, 226.80], ["TopMetal1", 1670.88, 226.80], ["TopMetal1", 1746.48, 226.80], ["TopMetal1", 1822.08, 226.80],
  ["TopMetal1", 1897.68, 226.80], ["TopMetal1", 1973.28, 226.80], ["TopMetal1", 2048.88, 226.80], ["TopMetal1", 2124.48, 226.80], ["TopMetal1", 2200.08, 226.80], ["TopMetal1", 2275.68, 226.80],
  ["TopMetal1", 2351.28, 226.80],
  ["TopMetal1", 990.48, 378.00], ["TopMetal1", 1066.08, 378.00], ["TopMetal1", 1141.68, 378.00], ["TopMetal1", 1217.28, 378.00], ["TopMetal1", 1292.88, 378.00], ["TopMetal1", 1368.48, 378.00],
  ["TopMetal1", 1444.08, 378.00], ["TopMetal1", 1519.68, 378.00], ["TopMetal1", 1595.28, 378.00], ["TopMetal1", 1670.88, 378.00], ["TopMetal1", 1746.48, 378.00], ["TopMetal1", 1822.08, 378.00],
  ["TopMetal1", 1897.68, 378.00], ["TopMetal1", 1973.28, 378.00], ["TopMetal1", 2048.88, 378.00], ["TopMetal1", 2124.48, 378.00], ["TopMetal1", 2200.08, 378.00], ["TopMetal1", 2275.68, 378.00],
  ["TopMetal1", 2351.28, 378.00],
  ["TopMetal1", 990.48, 529.20], ["TopMetal1", 1066.08, 529.20], ["TopMetal1", 1141.68, 529.20], ["TopMetal1", 1217.28, 529.20], ["TopMetal1", 1292.88, 529.20], ["TopMetal1", 1368.48, 529.20],
  ["TopMetal1", 1444.08, 529.20], ["TopMetal1", 1519.68, 529.20], ["TopMetal1", 1595.28, 529.20], ["TopMetal1", 1670.88, 529.20], ["TopMetal1", 1746.48, 529.20], ["TopMetal1", 1822.08, 529.20],
  ["TopMetal1", 1897.68, 529.20], ["TopMetal1", 1973.28, 529.20], ["TopMetal1", 2048.88, 529.20], ["TopMetal1", 2124.48, 529.20], ["TopMetal1", 2200.08, 529.20], ["TopMetal1", 2275.68, 529.20],
  ["TopMetal1", 2351.28, 529.20],
  ["TopMetal1", 990.48, 680.40], ["TopMetal1", 1066.08, 680.40], ["TopMetal1", 1141.68, 680.40], ["TopMetal1", 1217.28, 680.40], ["TopMetal1", 1292.88, 680.40], ["TopMetal1", 1368.48, 680.40],
  ["TopMetal1", 1444.08, 680.40], ["TopMetal1", 1519.68, 680.40], ["TopMetal1", 1595.28, 680.40], ["TopMetal1", 1670.88, 680.40], ["TopMetal1", 1746.48, 680.40], ["TopMetal1", 1822.08, 680.40],
  ["TopMetal1", 1897.68, 680.40], ["TopMetal1", 1973.28, 680.40], ["TopMetal1", 2048.88, 680.40], ["TopMetal1", 2124.48, 680.40], ["TopMetal1", 2200.08, 680.40], ["TopMetal1", 2275.68, 680.40],
  ["TopMetal1", 2351.28, 680.40],
  ["TopMetal1", 83.28, 831.60], ["TopMetal1", 158.88, 831.60], ["TopMetal1", 234.48, 831.60], ["TopMetal1", 310.08, 831.60], ["TopMetal1", 385.68, 831.60], ["TopMetal1", 461.28, 831.60],
  ["TopMetal1", 536.88, 831.60], ["TopMetal1", 612.48, 831.60], ["TopMetal1", 688.08, 831.60], ["TopMetal1", 763.68, 831.60], ["TopMetal1", 839.28, 831.60], ["TopMetal1", 914.88, 831.60],
  ["TopMetal1", 990.48, 831.60], ["TopMetal1", 1066.08, 831.60], ["TopMetal1", 1141.68, 831.60], ["TopMetal1", 1217.28, 831.60], ["TopMetal1", 1292.88, 831.60], ["TopMetal1", 1368.48, 831.60],
  ["TopMetal1", 1444.08, 831.60], ["TopMetal1", 1519.68, 831.60], ["TopMetal1", 1595.28, 831.60], ["TopMetal1", 1670.88, 831.60], ["TopMetal1", 1746.48, 831.60], ["TopMetal1", 1822.08, 831.60],
  ["TopMetal1", 1897.68, 831.60], ["TopMetal1", 1973.28, 831.60], ["TopMetal1", 2048.88, 831.60], ["TopMetal1", 2124.48, 831.60], ["TopMetal1", 2200.08, 831.60], ["TopMetal1", 2275.68, 831.60],
  ["TopMetal1", 2351.28, 831.60],
  ["TopMetal1", 83.28, 982.80], ["TopMetal1", 158.88, 982.80], ["TopMetal1", 234.48, 982.80], ["TopMetal1", 310.08, 982.80], ["TopMetal1", 385.68, 982.80], ["TopMetal1", 461.28, 982.80],
  ["TopMetal1", 536.88, 982.80], ["TopMetal1", 612.48, 982.80], ["TopMetal1", 688.08, 982.80], ["TopMetal1", 763.68, 982.80], ["TopMetal1", 839.28, 982.80], ["TopMetal1", 914.88, 982.80],
  ["TopMetal1", 990.48, 982.80], ["TopMetal1", 1066.08, 982.80], ["TopMetal1", 1141.68, 982.80], ["TopMetal1", 1217.28, 982.80], ["TopMetal1", 1292.88, 982.80], ["TopMetal1", 1368.48, 982.80],
  ["TopMetal1", 1444.08, 982.80], ["TopMetal1", 1519.68, 982.80], ["TopMetal1", 1595.28, 982.80], ["TopMetal1", 1670.88, 982.80], ["TopMetal1", 1746.48, 982.80], ["TopMetal1", 1822.08, 982.80],
  ["TopMetal1", 1897.68, 982.80], ["TopMetal1", 1973.28, 982.80], ["TopMetal1", 2048.88, 982.80], ["TopMetal1", 2124.48, 982.80], ["TopMetal1", 2200.08, 982.80], ["TopMetal1", 2275.68, 982.80],
  ["TopMetal1", 2351.28, 982.80],
  ["TopMetal1", 83.28, 1134.00], ["TopMetal1", 158.88, 1134.00], ["TopMetal1", 234.48, 1134.00], ["TopMetal1", 310.08, 1134.00], ["TopMetal1", 385.68, 1134.00], ["TopMetal1", 461.28, 1134.00],
  ["TopMetal1", 536.88, 1134.00], ["TopMetal1", 612.48, 1134.00], ["TopMetal1", 688.08, 1134.00], ["TopMetal1", 763.68, 1134.00], ["TopMetal1", 839.28, 1134.00], ["TopMetal1", 914.88, 1134.00],
  ["TopMetal1", 990.48, 1134.00], ["TopMetal1", 1066.08, 1134.00], ["TopMetal1", 1141.68, 1134.00], ["TopMetal1", 1217.28, 1134.00], ["TopMetal1", 1292.88, 1134.00], ["TopMetal1", 1368.48, 1134.00],
  ["TopMetal1", 1444.08, 1134.00], ["TopMetal1", 1519.68, 1134.00], ["TopMetal1", 1595.28, 1134.00], ["TopMetal1", 1670.88, 1134.00], ["TopMetal1", 1746.48, 1134.00], ["TopMetal1", 1822.08, 1134.00],
  ["TopMetal1", 1897.68, 1134.00], ["TopMetal1", 1973.28, 1134.00], ["TopMetal1", 2048.88, 1134.00], ["TopMetal1", 2124.48, 1134.00], ["TopMetal1", 2200.08, 1134.00], ["TopMetal1", 2275.68, 1134.00],
  ["TopMetal1", 2351.28, 1134.00],
  ["TopMetal1", 83.28, 1285.20], ["TopMetal1", 158.88, 1285.20], ["TopMetal1", 234.48, 1285.20], ["TopMetal1", 310.08, 1285.20], ["TopMetal1", 385.68, 1285.20], ["TopMetal1", 461.28, 1285.20],
  ["TopMetal1", 536.88, 1285.20], ["TopMetal1", 612.48, 1285.20], ["TopMetal1", 688.08, 1285.20], ["TopMetal1", 763.68, 1285.20], ["TopMetal1", 839.28, 1285.20], ["TopMetal1", 914.88, 1285.20],
  ["TopMetal1", 990.48, 1285.20], ["TopMetal1", 1066.08, 1285.20], ["TopMetal1", 1141.68, 1285.20], ["TopMetal1", 1217.28, 1285.20], ["TopMetal1", 1292.88, 1285.20], ["TopMetal1", 1368.48, 1285.20],
  ["TopMetal1", 1444.08, 1285.20], ["TopMetal1", 1519.68, 1285.20], ["TopMetal1", 1595.28, 1285.20], ["TopMetal1", 1670.88, 1285.20], ["TopMetal1", 1746.48, 1285.20], ["TopMetal1", 1822.08, 1285.20],
  ["TopMetal1", 1897.68, 1285.20], ["TopMetal1", 1973.28, 1285.20], ["TopMetal1", 2048.88, 1285.20], ["TopMetal1", 2124.48, 1285.20], ["TopMetal1", 2200.08, 1285.20], ["TopMetal1", 2275.68, 1285.20],
  ["TopMetal1", 2351.28, 1285.20],
  ["TopMetal1", 83.28, 1436.40], ["TopMetal1", 158.88, 1436.40], ["TopMetal1", 234.48, 1436.40], ["TopMetal1", 310.08, 1436.40], ["TopMetal1", 385.68, 1436.40], ["TopMetal1", 461.28, 1436.40],
  ["TopMetal1", 536.88, 1436.40], ["TopMetal1", 612.48, 1436.40], ["TopMetal1", 688.08, 1436.40], ["TopMetal1", 763.68, 1436.40], ["TopMetal1", 839.28, 1436.40], ["TopMetal1", 914.88, 1436.40],
  ["TopMetal1", 990.48, 1436.40], ["TopMetal1", 1066.08, 1436.40], ["TopMetal1", 1141.68, 1436.40], ["TopMetal1", 1217.28, 1436.40], ["TopMetal1", 1292.88, 1436.40], ["TopMetal1", 1368.48, 1436.40],
  ["TopMetal1", 1444.08, 1436.40], ["TopMetal1", 1519.68, 1436.40], ["TopMetal1", 1595.28, 1436.40], ["TopMetal1", 1670.88, 1436.40], ["TopMetal1", 1746.48, 1436.40], ["TopMetal1", 1822.08, 1436.40],
  ["TopMetal1", 1897.68, 1436.40], ["TopMetal1", 1973.28, 1436.40], ["TopMetal1", 2048.88, 1436.40], ["TopMetal1", 2124.48, 1436.40], ["TopMetal1", 2200.08, 1436.40], ["TopMetal1", 2275.68, 1436.40],
  ["TopMetal1", 2351.28, 1436.40],
]
sources.VSS = [
  ["TopMetal1", 1028.28, 151.20], ["TopMetal1", 1103.88, 151.20], ["TopMetal1", 1179.48, 151.20], ["TopMetal1", 1255.08, 151.20], ["TopMetal1", 1330.68, 151.20], ["TopMetal1", 1406.28, 151.20],
  ["TopMetal1", 1481.88, 151.20], ["TopMetal1", 1557.48, 151.20], ["TopMetal1", 1633.08, 151.20], ["TopMetal1", 1708.68, 151.20], ["TopMetal1", 1784.28, 151.20], ["TopMetal1", 1859.88, 151.20],
  ["TopMetal1", 1935.48, 151.20], ["TopMetal1", 2011.08, 151.20], ["TopMetal1", 2086.68, 151.20], ["TopMetal1", 2162.28, 151.20], ["TopMetal1", 2237.88, 151.20], ["TopMetal1", 2313.48, 151.20],
  ["TopMetal1", 2389.08, 151.20],
  ["TopMetal1", 1028.28, 302.40], ["TopMetal1", 1103.88, 302.40], ["TopMetal1", 1179.48, 302.40], ["TopMetal1", 1255.08, 302.40], ["TopMetal1", 1330.68, 302.40], ["TopMetal1", 1406.28, 302.40],
  ["TopMetal1", 1481.88, 302.40], ["TopMetal1", 1557.48, 302.40], ["TopMetal1", 1633.08, 302.40], ["TopMetal1", 1708.68, 302.40], ["TopMetal1", 1784.28, 302.40], ["TopMetal1", 1859.88, 302.40],
  ["TopMetal1", 1935.48, 302.40], ["TopMetal1", 2011.08, 302.40], ["TopMetal1", 2086.68, 302.40], ["TopMetal1", 2162.28, 302.40], ["TopMetal1", 2237.88, 302.40], ["TopMetal1", 2313.48, 302.40],
  ["TopMetal1", 2389.08, 302.40],
  ["TopMetal1", 1028.28, 453.60], ["TopMetal1", 1103.88, 453.60], ["TopMetal1", 1179.48, 453.60], ["TopMetal1", 1255.08, 453.60], ["TopMetal1", 1330.68, 453.60], ["TopMetal1", 1406.28, 453.60],
  ["TopMetal1", 1481.88, 453.60], ["TopMetal1", 1557.48, 453.60], ["TopMetal1", 1633.08, 453.60], ["TopMetal1", 1708.68, 453.60], ["TopMetal1", 1784.28, 453.60], ["TopMetal1", 1859.88, 453.60],
  ["TopMetal1", 1935.48, 453.60], ["TopMetal1", 2011.08, 453.60], ["TopMetal1", 2086.68, 453.60], ["TopMetal1", 2162.28, 453.60], ["TopMetal1", 2237.88, 453.60], ["TopMetal1", 2313.48, 453.60],
  ["TopMetal1", 2389.08, 453.60],
  ["TopMetal1", 1028.28, 604.80], ["TopMetal1", 1103.88, 604.80], ["TopMetal1", 1179.48, 604.80], ["TopMetal1", 1255.08, 604.80], ["TopMetal1", 1330.68, 604.80], ["TopMetal1", 1406.28, 604.80],
  ["TopMetal1", 1481.88, 604.80], ["TopMetal1", 1557.48, 604.80], ["TopMetal1", 1633.08, 604.80], ["TopMetal1", 1708.68, 604.80], ["TopMetal1", 1784.28, 604.80], ["TopMetal1", 1859.88, 604.80],
  ["TopMetal1", 1935.48, 604.80], ["TopMetal1", 2011.08, 604.80], ["TopMetal1", 2086.68, 604.80], ["TopMetal1", 2162.28, 604.80], ["TopMetal1", 2237.88, 604.80], ["TopMetal1", 2313.48, 604.80],
  ["TopMetal1", 2389.08, 604.80],
  ["TopMetal1", 45.48, 756.00], ["TopMetal1", 121.08, 756.00], ["TopMetal1", 196.68, 756.00], ["TopMetal1", 272.28, 756.00], ["TopMetal1", 347.88, 756.00], ["TopMetal1", 423.48, 756.00],
  ["TopMetal1", 499.08, 756.00], ["TopMetal1", 574.68, 756.00], ["TopMetal1", 650.28, 756.00], ["TopMetal1", 725.88, 756.00], ["TopMetal1", 801.48, 756.00], ["TopMetal1", 877.08, 756.00],
  ["TopMetal1", 952.68, 756.00], ["TopMetal1", 1028.28, 756.00], ["TopMetal1", 1103.88, 756.00], ["TopMetal1", 1179.48, 756.00], ["TopMetal1", 1255.08, 756.00], ["TopMetal1", 1330.68, 756.00],
  ["TopMetal1", 1406.28, 756.00], ["TopMetal1", 1481.88, 756.00], ["TopMetal1", 1557.48, 756.00], ["TopMetal1", 1633.08, 756.00], ["TopMetal1", 1708.68, 756.00], ["TopMetal1", 1784.28, 756.00],
  ["TopMetal1", 1859.88, 756.00], ["TopMetal1", 1935.48, 756.00], ["TopMetal1", 2011.08, 756.00], ["TopMetal1", 2086.68, 756.00], ["TopMetal1", 2162.28, 756.00], ["TopMetal1", 2237.88, 756.00],
  ["TopMetal1", 2313.48, 756.00], ["TopMetal1", 2389.08, 756.00],
  ["TopMetal1", 45.48, 907.20], ["TopMetal1", 121.08, 907.20], ["TopMetal1", 196.68, 907.20], ["TopMetal1", 272.28, 907.20], ["TopMetal1", 347.88, 907.20], ["TopMetal1", 423.48, 907.20],
  ["TopMetal1", 499.08, 907.20], ["TopMetal1", 574.68, 907.20], ["TopMetal1", 650.28, 907.20], ["TopMetal1", 725.88, 907.20], ["TopMetal1", 801.48, 907.20], ["TopMetal1", 877.08, 907.20],
  ["TopMetal1", 952.68, 907.20], ["TopMetal1", 1028.28, 907.20], ["TopMetal1", 1103.88, 907.20], ["TopMetal1", 1179.48, 907.20], ["TopMetal1", 1255.08, 907.20], ["TopMetal1", 1330.68, 907.20],
  ["TopMetal1", 1406.28, 907.20], ["TopMetal1", 1481.88, 907.20], ["TopMetal1", 1557.48, 907.20], ["TopMetal1", 1633.08, 907.20], ["TopMetal1", 1708.68, 907.20], ["TopMetal1", 1784.28, 907.20],
  ["TopMetal1", 1859.88, 907.20], ["TopMetal1", 1935.48, 907.20], ["TopMetal1", 2011.08, 907.20], ["TopMetal1", 2086.68, 907.20], ["TopMetal1", 2162.28, 907.20], ["TopMetal1", 2237.88, 907.20],
  ["TopMetal1", 2313.48, 907.20], ["TopMetal1", 2389.08, 907.20],
  ["TopMetal1", 45.48, 1058.40], ["TopMetal1", 121.08, 1058.40], ["TopMetal1", 196.68, 1058.40], ["TopMetal1", 272.28, 1058.40], ["TopMetal1", 347.88, 1058.40], ["TopMetal1", 423.48, 1058.40],
  ["TopMetal1", 499.08, 1058.40], ["TopMetal1", 574.68, 1058.40], ["TopMetal1", 650.28, 1058.40], ["TopMetal1", 725.88, 1058.40], ["TopMetal1", 801.48, 1058.40], ["TopMetal1", 877.08, 1058.40],
  ["TopMetal1", 952.68, 1058.40], ["TopMetal1", 1028.28, 1058.40], ["TopMetal1", 1103.88, 1058.40], ["TopMetal1", 1179.48, 1058.40], ["TopMetal1", 1255.08, 1058.40], ["TopMetal1", 1330.68, 1058.40],
  ["TopMetal1", 1406.28, 1058.40], ["TopMetal1", 1481.88, 1058.40], ["TopMetal1", 1557.48, 1058.40], ["TopMetal1", 1633.08, 1058.40], ["TopMetal1", 1708.68, 1058.40], ["TopMetal1", 1784.28, 1058.40],
  ["TopMetal1", 1859.88, 1058.40], ["TopMetal1", 1935.48, 1058.40], ["TopMetal1", 2011.08, 1058.40], ["TopMetal1", 2086.68, 1058.40], ["TopMetal1", 2162.28, 1058.40], ["TopMetal1", 2237.88, 1058.40],
  ["TopMetal1", 2313.48, 1058.40], ["TopMetal1", 2389.08, 1058.40],
  ["TopMetal1", 45.48, 1209.60], ["TopMetal1", 121.08, 1209.60], ["TopMetal1", 196.68, 1209.60], ["TopMetal1", 272.28, 1209.60], ["TopMetal1", 347.88, 1209.60], ["TopMetal1", 423.48, 1209.60],
  ["TopMetal1", 499.08, 1209.60], ["TopMetal1", 574.68, 1209.60], ["TopMetal1", 650.28, 1209.60], ["TopMetal1", 725.88, 1209.60], ["TopMetal1", 801.48, 1209.60], ["TopMetal1", 877.08, 1209.60],
  ["TopMetal1", 952.68, 1209.60], ["TopMetal1", 1028.28, 1209.60], ["TopMetal1", 1103.88, 1209.60], ["TopMetal1", 1179.48, 1209.60], ["TopMetal1", 1255.08, 1209.60], ["TopMetal1", 1330.68, 1209.60],
  ["TopMetal1", 1406.28, 1209.60], ["TopMetal1", 1481.88, 1209.60], ["TopMetal1", 1557.48, 1209.60], ["TopMetal1", 1633.08, 1209.60], ["TopMetal1", 1708.68, 1209.60], ["TopMetal1", 1784.28, 1209.60],
  ["TopMetal1", 1859.88, 1209.60], ["TopMetal1", 1935.48, 1209.60], ["TopMetal1", 2011.08, 1209.60], ["TopMetal1", 2086.68, 1209.60], ["TopMetal1", 2162.28, 1209.60], ["TopMetal1", 2237.88, 1209.60],
  ["TopMetal1", 2313.48, 1209.60], ["TopMetal1", 2389.08, 1209.60],
  ["TopMetal1", 45.48, 1360.80], ["TopMetal1", 121.08, 1360.80], ["TopMetal1", 196.68, 1360.80], ["TopMetal1", 272.28, 1360.80], ["TopMetal1", 347.88, 1360.80], ["TopMetal1", 423.48, 1360.80],
  ["TopMetal1", 499.08, 1360.80], ["TopMetal1", 574.68, 1360.80], ["TopMetal1", 650.28, 1360.80], ["TopMetal1", 725.88, 1360.80], ["TopMetal1", 801.48, 1360.80], ["TopMetal1", 877.08, 1360.80],
  ["TopMetal1", 952.68, 1360.80], ["TopMetal1", 1028.28, 1360.80], ["TopMetal1", 1103.88, 1360.80], ["TopMetal1", 1179.48, 1360.80], ["TopMetal1", 1255.08, 1360.80], ["TopMetal1", 1330.68, 1360.80],
  ["TopMetal1", 1406.28, 1360.80], ["TopMetal1", 1481.88, 1360.80], ["TopMetal1", 1557.48, 1360.80], ["TopMetal1", 1633.08, 1360.80], ["TopMetal1", 1708.68, 1360.80], ["TopMetal1", 1784.28, 1360.80],
  ["TopMetal1", 1859.88, 1360.80], ["TopMetal1", 1935.48, 1360.80], ["TopMetal1", 2011.08, 1360.80], ["TopMetal1", 2086.68, 1360.80], ["TopMetal1", 2162.28, 1360.80], ["TopMetal1", 2237.88, 1360.80],
  ["TopMetal1", 2313.48, 1360.80], ["TopMetal1", 2389.08, 1360.80],
]
