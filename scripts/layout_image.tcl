# openroad -exit scripts/layout_image.tcl, with DEF_FILE and IMAGE_FILE in the environment
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory {512x64 512x32 64x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${memory}_c2_bm_bist.lef
}
read_def $::env(DEF_FILE)

save_image -width 640 $::env(IMAGE_FILE)
