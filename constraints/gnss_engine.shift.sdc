# CLOCKS
# The chip's clock controller drives one shift clock on all three clock pins, so one clock has three sources.
create_clock -name scan_clk -period 40 [get_ports {clk axi_clk fe_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift holds scan_mode, which hands every reset to its pin, and scan_en, which turns every flop to its scan
# input and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ALL TIMED PORTS
source /opt/signoff/sdc.tcl

set shift_budget [expr {0.40 * 40}]
set shift_inputs [get_ports {rst_n fe_rst_n axi_aresetn axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb*
  axi_wvalid axi_bready axi_araddr* axi_arprot* axi_arvalid axi_rready trigger timestamp* fe_i* fe_q* fe_valid scan_in*}]
set shift_outputs [all_outputs]
set shift_reference [at_mean_arrival scan_clk]
set_input_delay {*}$shift_reference -max $shift_budget $shift_inputs
set_input_delay {*}$shift_reference -min 0 $shift_inputs
set_output_delay {*}$shift_reference -max $shift_budget $shift_outputs
set_output_delay {*}$shift_reference -min 0 $shift_outputs
