# SOLVER MULTIPLIER FENCE
# The multiplier's cells are its registers, the satellite table's read registers, and every cell whose fanout
# paths end at these alone. They are fenced into a box centred on u_satellite_ram's pin edge, the full height of
# the solver channel, so that no operand wire from the table is longer than half the macro's width (finding D11).
# At the placement density the box took the whole channel, and the nets that leave the channel by its west mouth
# left 15 gcell edges there over the derated capacity, so the box is sized at fence_density. The rest of the
# solver follows it to the channel's west mouth. Fenced there as well, it pushed the detector and the register
# bank out of their places, and the detector missed setup by 2 ns at placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *.${name}.* [$inst getName]]} {
      return $inst
    }
  }
  error "no macro $name"
}

proc in_multiplier {inst} {
  set name [$inst getName]
  return [expr {[string match u_solver.u_multiplier.* $name] || [string match u_solver.u_satellite_ram.* $name]}]
}

# 1 where every path from the net ends at the multiplier's registers, with a memo for the shared cones.
set reach [dict create]
proc multiplier_net {net} {
  set key [$net getId]
  if {[dict exists $::reach $key]} {
    return [dict get $::reach $key]
  }
  dict set ::reach $key 0
  set ends 0
  set inside [expr {![llength [$net getBTerms]]}]
  foreach iterm [$net getITerms] {
    if {!$inside} break
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set inside [in_multiplier $inst]
      incr ends
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set inside [expr {$inside && [multiplier_net [$output getNet]]}]
        incr ends
      }
    }
  }
  set inside [expr {$inside && $ends}]
  dict set ::reach $key $inside
  return $inside
}

set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match *lgcp* [$master getName]]} continue
  if {[$master isSequential]} {
    set inside [in_multiplier $inst]
  } else {
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    set inside [expr {[llength $outputs] > 0}]
    foreach net $outputs {
      set inside [expr {$inside && [multiplier_net $net]}]
    }
  }
  if {$inside} {
    lappend members $inst
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# CHANNEL
# From the table's pin edge, past its keep-out, to the keep-out of the macro above it.
set table [find_macro u_satellite_ram]
if {[$table getOrient] ne "MX"} {
  error "u_satellite_ram stands [$table getOrient], so its pins do not face up into the solver channel"
}
set table_box [$table getBBox]
set table_left [expr {double([$table_box xMin]) / $dbu}]
set table_right [expr {double([$table_box xMax]) / $dbu}]
set channel_bottom [expr {double([$table_box yMax]) / $dbu + $macro_halo}]
set channel_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMin] <= [$table_box yMax] || [$box xMax] <= [$table_box xMin]
      || [$box xMin] >= [$table_box xMax]} continue
  set channel_top [expr {min($channel_top, double([$box yMin]) / $dbu - $macro_halo)}]
}

# FENCE
set middle [expr {($table_left + $table_right) / 2}]
set half [expr {min($member_area / $fence_density / ($channel_top - $channel_bottom), $table_right - $table_left) / 2}]
set fence_box [lmap value [list [expr {$middle - $half}] $channel_bottom [expr {$middle + $half}] $channel_top] {
  expr {round($value * $dbu)}}]
set leftover [$block findGroup multiplier]
if {$leftover ne "NULL"} {
  odb::dbGroup_destroy $leftover
}
set multiplier_region [odb::dbRegion_create $block multiplier]
odb::dbBox_create $multiplier_region {*}$fence_box
set multiplier_group [odb::dbGroup_create $multiplier_region multiplier]
foreach inst $members {
  $multiplier_group addInst $inst
}
puts [format "multiplier: %d cells, %.0f um2, fenced in %.1f %.1f to %.1f %.1f um" [llength $members] $member_area \
  {*}[lmap value $fence_box {expr {double($value) / $dbu}}]]

# CHANNEL MOUTH
# Every net between the multiplier and the rest of the solver, and those of the table's and u_capture_ram3's
# pins, leave the channel by its west mouth: some 530 nets through 21 gcell rows of about 29 tracks. The mouth
# is therefore held to a low density up to the fence. At full density its corner under u_capture_ram3 stayed
# one track over the derated capacity, and at 30% it still did after the route stage's repair.
set mouth_blockage [create_blockage -region [list [expr {$table_left - $macro_halo - $pin_channel}] $channel_bottom \
  [expr {double([lindex $fence_box 0]) / $dbu}] $channel_top] -max_density $mouth_density]
