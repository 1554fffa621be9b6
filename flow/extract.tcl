# openroad -exit flow/extract.tcl, with EXTRACT_DEF and EXTRACT_SPEF in the environment
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory {512x64 512x32 64x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${memory}_c2_bm_bist.lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
