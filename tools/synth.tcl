lassign $argv out_dir top sdc
set sources {}
set includes {}
foreach word [lrange $argv 3 end] {
  if {[string match +incdir+* $word]} {
    lappend includes [string range $word 8 end]
  } else {
    lappend sources $word
  }
}
if {![llength $sources]} {
  puts stderr "usage: synth.tcl OUT_DIR TOP SDC \[+incdir+DIR ..\] RTL_FILES.."
  exit 2
}
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {512x64 512x32 64x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory {512x64 512x32 64x64} {
  read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${memory}_c2_bm_bist.lef
}

# Scan flops come in at the swap after the floorplan, latches only as lockups in the chains, and clock gates
# only where the RTL instantiates them.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*
  sg13g2_fill* sg13g2_decap* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
set rtl_options [list -top $top]
foreach folder $includes {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$sources

# Registers pair by name with the RTL, so sign-off's register-by-register checks and the scan swap see every
# flop that the text declares, in its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_clock_gating -off

# The revision tie cells stay as instantiated, spares included, so that a metal-only change can swap a bit
# between the two cells of its pair. The bit nets keep their names, so that such a change can find them.
set_dont_touch [get_cells u_regs.u_metal_revision.u_bit*]
set_dont_touch [get_nets u_regs.metal_revision*]

# Each reset synchronizer's scan multiplexer is the kit cell that the RTL places, so that no rebuilt term lets the
# reset pin reach the registers past the synchronizer in functional mode.
set_dont_touch [get_cells {u_core_reset.u_scan_mux u_axi_reset.u_scan_mux u_fe_reset.u_scan_mux}]

read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_results
