# NETLIST CLEAN-UP
# Synthesis buffers were chosen before any cell had a place, so they go and repair buffers anew. Each tie pin
# gets a tie cell of its own, next to its load, to avoid buffer trees behind shared ties.
remove_buffers
repair_tie_fanout

# PORT BUFFERS
# Every switching port gets a buffer of its own. scan_en and scan_mode are held by case analysis in func, so
# they get theirs by name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# LEG CHANNEL DENSITY
# The leg's west channel is left to the sample port's flops and the scan pins, and the buses into the FFT leg
# turn south through it. Global placement filled it with the solver's multiplier instead, whose own wires then
# took every vertical track under the notch corner, so the channel is held to a low density here. Legalization
# empties a placement blockage even when it is partial, so this one is removed before it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
    set corner_x [expr {double($x) / $dbu + $core_margin_x}]
    set corner_y [expr {double($y) / $dbu + $core_margin_y}]
  }
}
set bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_fft_ram0* [$inst getName]]} {
    set channel_east [expr {double([[$inst getBBox] xMin]) / $dbu - $macro_halo}]
  }
}
set channel_blockage [create_blockage -region [list $corner_x $bottom $channel_east $corner_y] \
  -max_density $leg_channel_density]

# CAPTURE RAM CORNER
# The capture read buses and the trunks that pass u_capture_ram2's north-east corner turn there between the arm and
# the north band. Cells placed in the corner's rows left two gcell edges there one track over the derated capacity
# after the route stage's repair, so those rows are held to a low density.
set ram_box [[$block findInst u_capture.u_capture_ram2.u_macro] getBBox]
set ram_east [expr {double([$ram_box xMax]) / $dbu + $macro_halo}]
set ram_top [expr {double([$ram_box yMax]) / $dbu}]
set corner_blockage [create_blockage -region [list $ram_east [expr {$ram_top - $ram_corner_size}] \
  [expr {$ram_east + $ram_corner_size}] [expr {$ram_top + $macro_halo}]] -max_density $ram_corner_density]

# MOUTH OF THE BAND OVER u_capture_ram3
# Cells in the north band over u_capture_ram3 reach the solver channel under it only round the macro's west end,
# and cells placed at that end took the horizontal tracks of the band's mouth for their own wires, which left
# gcell edges there over the derated capacity. The mouth is held to a low density.
set ram_box [[$block findInst u_capture.u_capture_ram3.u_macro] getBBox]
set ram_west [expr {double([$ram_box xMin]) / $dbu}]
set band_blockage [create_blockage -region [list [expr {$ram_west - $macro_halo - $band_mouth_size}] \
  [expr {double([$ram_box yMax]) / $dbu}] [expr {$ram_west + $band_mouth_size}] \
  [expr {double([[$block getCoreArea] yMax]) / $dbu}]] -max_density $band_mouth_density]

source flow/solver_region.tcl

# GLOBAL PLACEMENT
# Placement's own repair is left out while the fence stands, since it would set its buffers outside it.
global_placement -density $place_density -routability_driven -routability_target_rc_metric $routability_target \
  -timing_driven -keep_resize_below_overflow 0
odb::dbBlockage_destroy $channel_blockage
odb::dbBlockage_destroy $corner_blockage
odb::dbBlockage_destroy $band_blockage
odb::dbBlockage_destroy $mouth_blockage
odb::dbRegion_destroy $multiplier_region
write_db [stage_file 6 global]

# SCAN CHAINS
if {$scan_stitch} {
  source flow/scan_stitch.tcl
}
