patience = 3
related_clocks = [["clk", "axi_clk"]]

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The cells are timed with the kit's Liberty, revision 0.1.4, which synthesis maps to and a chip will time the
# block with, in place of the flow platform's older copy.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "rst_n is sampled by the core's two-flop reset synchronizer, so that the core reset asserts and releases at a clk edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fe_rst_n"]
to = ["u_fe_reset.stage1", "u_fe_reset.stage2"]
reason = "fe_clk can stop, so fe_rst_n asserts at once and is released through the front end's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_reset.stage2"]
reason = "the front end's reset state reaches the core through a two-flop synchronizer, and logic reads only that copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.capture_enable", "u_capture.packing_echo", "u_capture.write_release", "u_capture.write_held", "u_capture.u_fifo.read_gray", "u_capture.u_fifo.write_gray"]
reason = "the capture enable, the FIFO's write release and their returned copies are levels held until seen; the FIFO pointers are Gray-coded and step one bit at a time, and a pointer is cleared only while the other end is held cleared or the words are dropped"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fifo.memory"]
to = ["u_capture.ram_write_data"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it, and is not written again until the read pointer has passed it"

