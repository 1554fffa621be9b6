source flow/settings.tcl
read_db [stage_file 6 place]
set block [ord::get_db_block]

# TURNED MACRO
foreach inst [$block getInsts] {
  if {[string match *u_fft_ram0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# LOOSE SUPPLY PIN
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# GRID ISLAND
set tech [[ord::get_db] getTech]
set supply [$block findNet VDD]
set island [odb::dbSWire_create $supply ROUTED]
set dbu [$block getDbUnitsPerMicron]
odb::dbSBox_create $island [$tech findLayer Metal3] [expr {1200 * $dbu}] [expr {1420 * $dbu}] \
  [expr {1202 * $dbu}] [expr {int(1420.4 * $dbu)}] STRIPE

# FAULTY COPY
set stage_dir $::env(FAULT_DIR)
file mkdir $stage_dir
write_db [stage_file 6 place]
