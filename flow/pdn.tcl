source flow/settings.tcl
if {$revision eq "A"} {
  load_stage 4 scan_swap
} else {
  load_stage 3 pins
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps along the rows and TopMetal1 straps across them as the block's supply pins.
# Metal1 and Metal5 both run east to west, so the rails join the TopMetal1 straps by via stacks. TopMetal2 is
# left to the chip. The Metal5 straps lie halfway between two rails, where they leave room for the rails'
# via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Metal5 straps cross each macro's upright Metal4 supply pins and meet the core's TopMetal1 straps. Their pitch
# is under the height of the shortest supply pin (VDDARRAY! of the 64x64 macro, 18.9 um) less a strap, so
# every supply pin gets a via.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch $sram_strap_pitch -offset $row_height
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# STACK KEEP-OUT AT MACRO SIDES
# Routes that turn round a macro's corner crowd the gcell columns along its sides, and routes that leave a
# channel between two macros crowd the channel's mouth. A rail's via stack in such a column cuts the derated
# vertical capacity from 23 tracks to 9 and the horizontal one by a fifth. Metal2 blockages astride each
# macro's vertical sides keep pdngen from placing stacks there, and are removed once the grid stands. The
# keep-out is wider than the spacing of the TopMetal1 straps, so those rails meet the straps farther along.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set reach [expr {round(($macro_halo + $stack_keepout) * $dbu)}]
set blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[$box yMin] - $reach}]
  set high [expr {[$box yMax] + $reach}]
  foreach side [list [$box xMin] [$box xMax]] {
    lappend blockages [odb::dbObstruction_create $block $metal2 [expr {$side - $reach}] $low [expr {$side + $reach}] $high]
  }
}

pdngen -failed_via_report [stage_file 5 pdn_failed_vias.rpt txt]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

save_stage 5 pdn
