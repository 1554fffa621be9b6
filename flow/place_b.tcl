# REVISION B
# The netlist is revision A's, with its scan chains, tree and repair buffers. The strip takes 56.70 um off the
# upper leg, whose cells are spread again by a global placement that starts from revision A's places. The lower
# leg is held where revision A put it, and so is the detector's channel above it, up to u_sum_ram's keep-out.
# With the whole block free, the placer spread every cell again at the new density, so the lower leg's cells also
# moved, by 21 um on average, and the FFT butterfly there lost 0.9 ns. With the detector's channel spread again,
# the nets between it and the butterfly, which run through the gaps of the FFT's north row, ran one or two tracks
# over the derated capacity in those gaps, where revision A's places routed. The spread aims its routability as
# revision A's placement does. The clock trees stay where revision A built them, but for their cells in the
# strip. The spares of the upper leg are moved down with its rows, in proportion to their height over the leg's
# foot, and held there. Held where revision A put them, they took room under the north edge that the logic
# needed, and global routing ran 104 to 130 edges over capacity. Left free, they drifted up to 415 um from the
# registers that they serve.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_detector.u_sum_ram.* [$inst getName]]} {
    set leg_top [expr {[[$inst getBBox] yMin] - round($macro_halo * $dbu)}]
  }
}

# SPARES
set scale [expr {double($core_top - $leg_top) / ($core_top + round($strip_rows * $row_height * $dbu) - $leg_top)}]
set moved_spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y < $leg_top} continue
  set row [expr {round($row_height * $dbu)}]
  set y [expr {$leg_top + round(($y - $leg_top) * $scale / $row) * $row}]
  $inst setLocation $x $y
  incr moved_spares
}
puts "$moved_spares spare cells moved down with the upper leg by a factor of [format %.3f $scale]"

# HELD CELLS
set held {}
set free 0
set tree_cells [dict create]
foreach inst [clock_tree_cells $block] {
  dict set tree_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set top [[$inst getBBox] yMax]
  set kept [expr {[dict exists $tree_cells [$inst getName]] || [string match spare_* [$inst getName]]}]
  if {$top > $core_top || ([[$inst getBBox] yMin] >= $leg_top && !$kept)} {
    incr free
  } else {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "[llength $held] cells held in place, $free cells free above the lower leg and the detector channel at [expr {double($leg_top) / $dbu}] um"

# SPREAD
# The multiplier keeps its fence at the middle of u_satellite_ram's pin edge, which the strip leaves as it is.
# The spread's density is set high so that the upper leg's cells stay out of the held rows. At 65% it moved
# some 2,000 of them into the free room of the lower leg and the detector channel, and global routing ran 11
# edges over the derated capacity in the leg's west channel and the FFT row's gaps; at 75% it ran none.
source flow/solver_region.tcl
global_placement -incremental -density $place_density_b -routability_driven -routability_target_rc_metric $routability_target
odb::dbBlockage_destroy $mouth_blockage
odb::dbGroup_destroy $multiplier_group
odb::dbRegion_destroy $multiplier_region
foreach inst $held {
  $inst setPlacementStatus PLACED
}
source flow/spares_b.tcl

# RESET TREES
# The registers of the upper leg moved, so each reset tree buffer there goes to the centre of its loads again,
# from the leaves up. Left where revision A put it, a leaf buffer's net grew until the router's repair warned that
# switching neighbours could move it by 0.62 of the supply.
set levels [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(core|axi|fe)_reset_tree_(\d+)_} [$inst getName] -> - level] && [$inst getPlacementStatus] eq "PLACED"} {
    dict lappend levels $level $inst
  }
}
# A root buffer goes back beside its driver, the synchronizer's scan mux, as revision A's tree has it. At the
# centre of its loads the AXI tree's root stood far from its mux, and the router's repair warned that switching
# neighbours could move the mux's output by 0.67 of the supply.
set recentred 0
foreach level [lsort -integer [dict keys $levels]] {
  foreach inst [dict get $levels $level] {
    set driver [[[$inst findITerm A] getNet] getITerms]
    set driver [lmap iterm $driver {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $driver] == 1 && [string match *_scan_mux [[lindex $driver 0] getName]]} {
      $inst setLocation {*}[[lindex $driver 0] getLocation]
      incr recentred
      continue
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count && [[$inst getBBox] yMin] >= $leg_top} {
      $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
      incr recentred
    }
  }
}
puts "$recentred reset tree buffers of the upper leg set at the centre of their loads"

# A trunk repeater of the upper leg goes halfway between its driver and its loads, which have moved. Left where
# the spread put it, one repeater's net ran to a re-centred tree buffer far off, and the router's repair warned
# that switching neighbours could move it by 0.70 of the supply.
set repeaters 0
foreach inst [$block getInsts] {
  if {![regexp {^(core|axi|fe)_reset_trunk_} [$inst getName]] || [[$inst getBBox] yMin] < $leg_top} continue
  set driver {}
  set loads {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  set x 0.0
  set y 0.0
  foreach load $loads {
    set box [$load getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
  }
  set box [$driver getBBox]
  $inst setLocation [expr {round((([$box xMin] + [$box xMax]) / 2.0 + $x) / 2)}] \
    [expr {round((([$box yMin] + [$box yMax]) / 2.0 + $y) / 2)}]
  incr repeaters
}
puts "$repeaters reset trunk repeaters of the upper leg set halfway between driver and loads"

