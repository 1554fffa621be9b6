# CLOCKS
create_clock -name clk -period 8.6956 [get_ports clk]

# axi_clk is clk divided by two outside the block, with its rising edges on rising edges of clk. Both clocks
# start at time 0, so clk to axi_clk paths are timed as one synchronous system, edge for edge.
create_clock -name axi_clk -period 17.3912 -waveform {0 8.6956} [get_ports axi_clk]

create_clock -name fe_clk -period 61.035 [get_ports fe_clk]

set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -setup 0.522 [get_clocks axi_clk]
set_clock_uncertainty -setup 1.831 [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# axi_clk comes from the chip's divider on a branch of its own and may reach its pin up to 0.15 ns before or
# after clk. Paths between the two clocks carry that skew on top of the larger clock uncertainty, both ways.
set pin_skew 0.15
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {0.522 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {0.05 + $pin_skew}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Scan is off in func. scan_mode bypasses the reset synchronizers and scan_en turns every flop to its scan input,
# so both are held at 0 to time the functional paths alone.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# AXI4-LITE INTERFACE
source /opt/signoff/sdc.tcl

set axi_budget [expr {0.50 * 17.3912}]
set axi_inputs [get_ports {axi_aresetn axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
  axi_araddr* axi_arprot* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set axi_reference [at_mean_arrival axi_clk]
set_input_delay {*}$axi_reference -max $axi_budget $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max $axi_budget $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# TRIGGER, TIMESTAMP AND INTERRUPT
set core_budget [expr {0.45 * 8.6956}]
set core_reference [at_mean_arrival clk]
set_input_delay {*}$core_reference -max $core_budget [get_ports {trigger timestamp*}]
set_input_delay {*}$core_reference -min 0 [get_ports {trigger timestamp*}]
set_output_delay {*}$core_reference -max $core_budget [get_ports irq]
set_output_delay {*}$core_reference -min 0 [get_ports irq]

# FRONT-END SAMPLE PORT
set sample_budget [expr {0.35 * 61.035}]
set sample_reference [at_mean_arrival fe_clk]
set_input_delay {*}$sample_reference -max $sample_budget [get_ports {fe_i* fe_q* fe_valid}]
set_input_delay {*}$sample_reference -min 0 [get_ports {fe_i* fe_q* fe_valid}]

# ASYNCHRONOUS RESETS
# A zero input delay only names the clock of each reset pin.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock fe_clk [get_ports fe_rst_n]

# rst_n and fe_rst_n change at any time. rst_n reaches only the first stage of its synchronizer, and fe_rst_n
# only its own synchronizer's reset pins, so a bound of one core period replaces the clocked check, and hold is
# not checked.
set_max_delay -ignore_clock_latency 8.6956 -from [get_ports {rst_n fe_rst_n}]
set_false_path -hold -from [get_ports {rst_n fe_rst_n}]

# FRONT-END CLOCK CROSSINGS
# fe_clk has no phase relation to clk or axi_clk. Gray-coded pointers and synchronized levels cross, so each path
# is held to one period of the faster clock to bound the skew between bits, and hold is not checked.
set_max_delay -ignore_clock_latency 8.6956 -from [get_clocks fe_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 8.6956 -from [get_clocks clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]

# SCAN PORTS
set_input_delay 0 -clock clk [get_ports scan_in*]

# scan_in reaches only the scan data pins, which the library checks whatever scan_en holds. The value is never
# captured in func, so it keeps a bound of one core period in place of a budget, and hold is not checked.
set_max_delay -ignore_clock_latency 8.6956 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
