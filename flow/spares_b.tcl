# SPARES OF REVISION B
# The spread moves the upper leg's registers, some of them into the lower leg, so the spare modules and banks are
# placed again by the rules of revision A on B's own registers: each module where the greedy cover wants one,
# taking the nearest module left, and each bank where a unit's region is short, taking the nearest bank left.
# Cells keep their place within their module.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set spare_top [expr {double([$core yMax]) / $dbu - 2 * $row_height}]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  set die_box [$block getDieArea]
  if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
    set notch_right [expr {double($x) / $dbu + $core_margin_x}]
    set notch_top [expr {double($y) / $dbu + $core_margin_y}]
  }
}

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {double([$box xMin]) / $dbu - $macro_halo - $spare_clearance}] \
      [expr {double([$box yMin]) / $dbu - $macro_halo - $spare_clearance}] \
      [expr {double([$box xMax]) / $dbu + $macro_halo + $spare_clearance}] \
      [expr {double([$box yMax]) / $dbu + $macro_halo + $spare_clearance}]]
  }
}

# The read buses of u_capture_ram2 turn round its north-east corner, so no module goes near it.
set ram_box [[$block findInst u_capture.u_capture_ram2.u_macro] getBBox]
set ram2_corner_x [expr {double([$ram_box xMax]) / $dbu + $macro_halo}]
set ram2_corner_y [expr {double([$ram_box yMax]) / $dbu + $macro_halo}]
set ram2_corner_reach [expr {$ram_corner_size + $spare_clearance}]
lappend blocked [list [expr {$ram2_corner_x - $ram2_corner_reach}] [expr {$ram2_corner_y - $ram2_corner_reach}] \
  [expr {$ram2_corner_x + $ram2_corner_reach}] [expr {$ram2_corner_y + $ram2_corner_reach}]]

proc free_place_b {x y} {
  if {$x < $::core_left + $::spare_clearance || $x > $::core_right - $::spare_clearance ||
      $y < $::core_bottom + $::spare_clearance || $y > $::spare_top} {
    return 0
  }
  if {$x < $::notch_right + $::spare_clearance && $y < $::notch_top + $::spare_clearance} {
    return 0
  }
  foreach box $::blocked {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}

proc centre_of_cells {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc move_group {insts x y} {
  lassign [centre_of_cells $insts] old_x old_y
  set dx [expr {round(($x - $old_x) * $::dbu)}]
  set dy [expr {round(($y - $old_y) / $::row_height) * round($::row_height * $::dbu)}]
  foreach inst $insts {
    lassign [$inst getLocation] cell_x cell_y
    $inst setLocation [expr {$cell_x + $dx}] [expr {$cell_y + $dy}]
  }
}

# GROUPS AND REGISTERS
set modules [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_m\d+)_} [$inst getName] -> prefix]} {
    dict lappend modules $prefix $inst
  } elseif {[regexp {^(spare_b\d+)_} [$inst getName] -> prefix]} {
    dict lappend banks $prefix $inst
  }
}
set units {u_capture u_wipeoff u_fft u_detector u_sequencer u_solver u_regs u_axi_slave}
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set unit other
  foreach candidate $units {
    if {[string match $candidate.* [$inst getName]]} {
      set unit $candidate
    }
  }
  lappend registers [concat [centre_of_cells [list $inst]] [list $unit]]
}

# MODULES
set candidates {}
for {set x [expr {$core_left + $spare_step / 2}]} {$x < $core_right} {set x [expr {$x + $spare_step}]} {
  set highest_free 0
  for {set y [expr {$core_bottom + $spare_step / 2}]} {$y < $spare_top} {set y [expr {$y + $spare_step}]} {
    set highest_free [free_place_b $x $y]
    if {$highest_free} {
      lappend candidates [list $x $y]
    }
  }
  # A band between a macro's keep-out and the highest rows can be narrower than the grid step.
  if {!$highest_free && [free_place_b $x $spare_top]} {
    lappend candidates [list $x $spare_top]
  }
}
set reach [expr {$spare_cover * $spare_cover}]
set covers {}
foreach candidate $candidates {
  lassign $candidate x y
  set covered {}
  set index 0
  foreach register $registers {
    set dx [expr {[lindex $register 0] - $x}]
    set dy [expr {[lindex $register 1] - $y}]
    if {$dx * $dx + $dy * $dy <= $reach} {
      lappend covered $index
    }
    incr index
  }
  lappend covers $covered
}
set open [dict create]
for {set index 0} {$index < [llength $registers]} {incr index} {
  dict set open $index 1
}
set left_modules [dict keys $modules]
set flop_places {}
while {[dict size $open] && [llength $left_modules]} {
  set best -1
  set best_count 0
  set index 0
  foreach covered $covers {
    set count 0
    foreach register $covered {
      if {[dict exists $open $register]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best < 0} break
  lassign [lindex $candidates $best] x y
  set nearest ""
  set nearest_distance 1e18
  foreach module $left_modules {
    lassign [centre_of_cells [dict get $modules $module]] module_x module_y
    set distance [expr {hypot($module_x - $x, $module_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $module
      set nearest_distance $distance
    }
  }
  move_group [dict get $modules $nearest] $x $y
  set left_modules [lsearch -all -inline -not -exact $left_modules $nearest]
  lappend flop_places [list $x $y 1]
  foreach register [lindex $covers $best] {
    dict unset open $register
  }
}
foreach module $left_modules {
  lappend flop_places [concat [centre_of_cells [dict get $modules $module]] 1]
}
puts "spares: [expr {[dict size $modules] - [llength $left_modules]}] modules placed again, [dict size $open]\
  registers beyond $spare_cover um of every one"

# BANKS
proc bin_of {x y} {
  return [list [expr {int(($x - $::core_left) / $::spare_bin)}] [expr {int(($y - $::core_bottom) / $::spare_bin)}]]
}
set bin_registers [dict create]
foreach register $registers {
  lassign $register x y unit
  set bin [bin_of $x $y]
  dict incr bin_registers $bin
  dict incr bin_registers [list $bin $unit]
}
set regions [dict create]
foreach unit $units {
  dict set regions $unit {}
}
dict for {key count} $bin_registers {
  if {[llength $key] != 2 || [lindex $key 1] ni $units} continue
  lassign $key bin unit
  if {$count >= $spare_unit_share * [dict get $bin_registers $bin]} {
    dict lappend regions $unit [list $bin $count]
  }
}
proc region_flops {unit} {
  set bins [lmap item [dict get $::regions $unit] {lindex $item 0}]
  set flops 0
  foreach place $::flop_places {
    lassign $place x y count
    if {[lsearch -exact $bins [bin_of $x $y]] >= 0} {
      incr flops $count
    }
  }
  return $flops
}
set left_banks [dict keys $banks]
while {[llength $left_banks]} {
  set short {}
  foreach unit $units {
    if {[llength [dict get $regions $unit]] && [region_flops $unit] < $spare_register_bits + $spare_bank} {
      lappend short $unit
    }
  }
  if {![llength $short]} break
  set best ""
  set best_score 0
  foreach unit $short {
    foreach item [dict get $regions $unit] {
      lassign $item bin count
      set score 0
      foreach other $short {
        if {[lsearch -exact [lmap entry [dict get $regions $other] {lindex $entry 0}] $bin] >= 0} {
          incr score 1000
        }
      }
      incr score [expr {min($count, 999)}]
      if {$score > $best_score} {
        set best $bin
        set best_score $score
      }
    }
  }
  lassign $best column row
  set bin_left [expr {$core_left + $column * $spare_bin}]
  set bin_bottom [expr {$core_bottom + $row * $spare_bin}]
  set x 0.0
  set y 0.0
  set count 0
  foreach register $registers {
    if {[bin_of [lindex $register 0] [lindex $register 1]] eq $best} {
      set x [expr {$x + [lindex $register 0]}]
      set y [expr {$y + [lindex $register 1]}]
      incr count
    }
  }
  set x [expr {min(max($x / $count, $bin_left + $spare_bin / 4), $bin_left + 3 * $spare_bin / 4)}]
  set y [expr {min(max($y / $count, $bin_bottom + $spare_bin / 4), $bin_bottom + 3 * $spare_bin / 4)}]
  if {![free_place_b $x $y]} {
    set x [expr {$bin_left + $spare_bin / 2}]
    set y [expr {$bin_bottom + $spare_bin / 2}]
  }
  set nearest ""
  set nearest_distance 1e18
  foreach bank $left_banks {
    lassign [centre_of_cells [dict get $banks $bank]] bank_x bank_y
    set distance [expr {hypot($bank_x - $x, $bank_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $bank
      set nearest_distance $distance
    }
  }
  move_group [dict get $banks $nearest] $x $y
  set left_banks [lsearch -all -inline -not -exact $left_banks $nearest]
  lappend flop_places [list $x $y $spare_bank]
}
foreach bank $left_banks {
  lappend flop_places [concat [centre_of_cells [dict get $banks $bank]] $spare_bank]
}
foreach unit $units {
  puts [format "spares: %-12s region of %2d bins, %3d spare flops" $unit [llength [dict get $regions $unit]] \
    [region_flops $unit]]
}
puts "spares: [expr {[dict size $banks] - [llength $left_banks]}] banks placed again"
