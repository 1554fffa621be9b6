source flow/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow_1p08V_125C"}]
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS)}]
set views_dir $stage_dir/views
file mkdir $views_dir

# CORNER
# Only one corner is loaded, because with several in one session every timing view gets the slow corner's
# clock-to-output.
switch $corner {
  slow_1p08V_125C {
    set libs $slow_libs
  }
  typ_1p20V_25C {
    set libs $typ_libs
  }
  fast_1p32V_m40C {
    set libs $fast_libs
  }
  default {
    error "no views for corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $stage_dir/final.odb
set_thread_count $threads
set block [ord::get_db_block]

# NETLIST AND CONSTRAINTS
# The integrator gets the constraints that the block was signed off with, driving cells included, so they are
# written in a session of their own and never reach the timing views.
# A session of its own writes the shift mode's constraints.
set mode_views [expr {[info exists ::env(MODE_VIEW)] ? $::env(MODE_VIEW) : ""}]
if {$block_views} {
  write_verilog $views_dir/$design.v
}
if {$block_views || $mode_views ne ""} {
  set mode [expr {$mode_views eq "" ? "func" : $mode_views}]
  set clock_tree_built 1
  read_sdc constraints/$design.$mode.sdc
  write_sdc -map_hpins $views_dir/$design.$mode.sdc
  if {$mode_views ne ""} {
    exit
  }
}

# ABSTRACT
# The notch belongs to the chip. The database holds it as obstructions on every layer and a placement blockage,
# and the writer also blocks whatever lies outside a die polygon. This session drops both and gives the
# abstract the bounding box with the L on the OVERLAP layer, and the database on disk keeps its own outline.
proc outside_outline {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set points [[$::block getDieAreaPolygon] getPoints]
  set crossings 0
  foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $start x1 y1
    lassign $end x2 y2
    if {$x1 == $x2 && $x1 > $x && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2 == 0}]
}

if {$block_views} {
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[outside_outline $box]} {
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach blockage [$block getBlockages] {
    if {[outside_outline [$blockage getBBox]]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  if {$notch eq ""} {
    error "no obstruction marks the notch"
  }

  # L outline, the box less its south-west notch
  lassign $notch - - notch_right notch_top
  set die [$block getDieArea]
  set overlap [[ord::get_db_tech] findLayer OVERLAP]
  odb::dbObstruction_create $block $overlap $notch_right [$die yMin] [$die xMax] $notch_top
  odb::dbObstruction_create $block $overlap [$die xMin] $notch_top [$die xMax] [$die yMax]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  write_abstract_lef $views_dir/$design.lef
  exit
}

# PARASITICS
# Each corner's view gets the final layout's extracted wires with that corner's capacitance scale.
read_corner_parasitics $stage_dir/final.spef [lindex [split $corner _] 0] $views_dir/$design
file rename -force $views_dir/${design}_[lindex [split $corner _] 0].spef $views_dir/${design}_$corner.spef

# TIMING MODEL
# The constraints are the functional ones without the driving cells, which the model would otherwise count into
# every arc from an input.
set clock_tree_built 1
read_sdc $stage_dir/${design}_model.sdc
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
