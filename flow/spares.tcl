# SPARE CELLS
# A metal-only fix finds its gates in modules spread so that every logic register lies within spare_cover of one,
# which leaves a margin under spare_reach for revision B's moved upper leg. Each module holds one gate of every
# kind and one flop. Flop banks are then added until each unit's region holds a new register's worth of flops.
# They go in after global placement, which would otherwise push them away from the logic they serve. Every input
# is tied low, which holds the flops in reset, and outputs stay open. Flops stay free of dont_touch, which the
# clock tree builder refuses on a register.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Revision B gives up the top strip_rows rows, so no spare goes there.
set spare_top [expr {$core_top - ($strip_rows + 2) * $row_height}]

# FREE PLACES
# A candidate place must lie on rows, clear of the notch and of every macro with its keep-out.
set die_box [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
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

proc free_place {x y} {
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

# LOGIC REGISTERS
set units {u_capture u_wipeoff u_fft u_detector u_sequencer u_solver u_regs u_axi_slave}
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set unit other
  foreach candidate $units {
    if {[string match $candidate.* [$inst getName]]} {
      set unit $candidate
    }
  }
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $unit]
}

# MODULE PLACES
# Greedy cover: candidates on a fine grid, each taking the registers within spare_cover, and the candidate that
# covers the most registers not yet covered is taken until none is left.
set candidates {}
for {set x [expr {$core_left + $spare_step / 2}]} {$x < $core_right} {set x [expr {$x + $spare_step}]} {
  set highest_free 0
  for {set y [expr {$core_bottom + $spare_step / 2}]} {$y < $spare_top} {set y [expr {$y + $spare_step}]} {
    set highest_free [free_place $x $y]
    if {$highest_free} {
      lappend candidates [list $x $y]
    }
  }
  # A band between a macro's keep-out and the highest rows can be narrower than the grid step.
  if {!$highest_free && [free_place $x $spare_top]} {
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
set module_places {}
while {[dict size $open]} {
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
  if {$best < 0} {
    puts "spares: [dict size $open] registers lie beyond $spare_cover um of every free place"
    break
  }
  lappend module_places [lindex $candidates $best]
  foreach register [lindex $covers $best] {
    dict unset open $register
  }
}

# CELLS
# A module's cells are set in rows centred on its place, as the cover measures from there, and legalization moves
# them onto sites nearby. Rows that started at the place left a module's flop 30 um east of it.
proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc tie_pins {prefix pins master_name output} {
  set index 0
  set ties {}
  for {set first 0} {$first < [llength $pins]} {incr first $::tree_cluster} {
    set tie [odb::dbInst_create $::block [spare_master $master_name] ${prefix}_tie_[string map {sg13g2_tie {}} $master_name]$index]
    set net [odb::dbNet_create $::block ${prefix}_[string map {sg13g2_ {}} $master_name]$index]
    [$tie findITerm $output] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $::tree_cluster - 1}]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend ties $tie
    incr index
  }
  return $ties
}

proc build_module {prefix x y gates flops} {
  set cells {}
  set low {}
  set index 0
  foreach master_name $gates {
    set kind [regsub {^sg13g2_(.*)_\d+$} $master_name {\1}]
    set inst [odb::dbInst_create $::block [spare_master $master_name] ${prefix}_${kind}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low $iterm
      }
    }
    lappend cells $inst
    incr index
  }
  set gates [llength $cells]
  for {set flop 0} {$flop < $flops} {incr flop} {
    set inst [odb::dbInst_create $::block [spare_master $::spare_flop] ${prefix}_flop_$flop]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low $iterm
      }
    }
    lappend cells $inst
  }
  lappend cells {*}[tie_pins $prefix $low sg13g2_tielo L_LO]
  foreach inst [lrange $cells 0 $gates-1] {
    $inst setDoNotTouch 1
  }

  set left [expr {$x - $::spare_row_width / 2}]
  set row_x $left
  set row_y $y
  foreach inst $cells {
    $inst setLocation [expr {round($row_x * $::dbu)}] [expr {round($row_y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set row_x [expr {$row_x + double([[$inst getMaster] getWidth]) / $::dbu}]
    if {$row_x > $left + $::spare_row_width} {
      set row_x $left
      set row_y [expr {$row_y - $::row_height}]
    }
  }
  return [llength $cells]
}

set spare_cells 0
set module 0
set flop_places {}
foreach place $module_places {
  lassign $place x y
  incr spare_cells [build_module [format spare_m%02d $module] $x $y $spare_gates 1]
  lappend flop_places [list $x $y 1]
  incr module
}

# UNIT REGIONS
# A unit's region is every bin of spare_bin in which at least spare_unit_share of the registers are the unit's.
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

# The clock tree and repair move registers, so a bin near the share bound can leave a region after placement.
# Banks count for a unit, and go, only where it holds spare_bank_share of the bin's registers, or anywhere in its
# region if it holds that share nowhere.
proc bank_bins {unit} {
  set bins {}
  foreach item [dict get $::regions $unit] {
    lassign $item bin count
    if {$count >= $::spare_bank_share * [dict get $::bin_registers $bin]} {
      lappend bins $bin
    }
  }
  if {![llength $bins]} {
    set bins [lmap item [dict get $::regions $unit] {lindex $item 0}]
  }
  return $bins
}

proc region_flops {unit} {
  set bins [bank_bins $unit]
  set flops 0
  foreach place $::flop_places {
    lassign $place x y count
    if {[lsearch -exact $bins [bin_of $x $y]] >= 0} {
      incr flops $count
    }
  }
  return $flops
}

# FLOP BANKS
# A bank goes to the bin, among the regions still short of flops, that serves the most of them, at the centre of
# its registers. Each region gets a bank more than a register needs, since later stages move registers and with
# them the edges of the regions.
set bank 0
while 1 {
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
    foreach bin [bank_bins $unit] {
      set count [dict get $bin_registers [list $bin $unit]]
      set score 0
      foreach other $short {
        if {[lsearch -exact [bank_bins $other] $bin] >= 0} {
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
  # The bank stays well inside its bin, since legalization spreads its cells.
  lassign $best column row
  set bin_left [expr {$core_left + $column * $spare_bin}]
  set bin_bottom [expr {$core_bottom + $row * $spare_bin}]
  set x [expr {min(max($x / $count, $bin_left + $spare_bin / 4), $bin_left + 3 * $spare_bin / 4)}]
  set y [expr {min(max($y / $count, $bin_bottom + $spare_bin / 4), $bin_bottom + 3 * $spare_bin / 4)}]
  if {![free_place $x $y]} {
    set x [expr {$bin_left + $spare_bin / 2}]
    set y [expr {$bin_bottom + $spare_bin / 2}]
  }
  incr spare_cells [build_module [format spare_b%02d $bank] $x $y {} $spare_bank]
  lappend flop_places [list $x $y $spare_bank]
  incr bank
}

foreach unit $units {
  puts [format "spares: %-12s region of %2d bins, %3d spare flops in %2d of them" $unit \
    [llength [dict get $regions $unit]] [region_flops $unit] [llength [bank_bins $unit]]]
}
puts "spares: $module modules, $bank flop banks, $spare_cells cells"
