source flow/settings.tcl
load_stage 1 floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc size_of {name} {
  set master [[find_macro $name] getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc place {name x y orientation} {
  set inst [find_macro $name]
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-16s %-2s at %9.2f %9.2f" $name $orientation $x $y]
  return [list $x $y]
}

proc require {what value least} {
  puts [format "%-28s %8.2f um (least %.2f)" $what $value $least]
  if {$value < $least - 1e-6} {
    error "floorplan does not fit: $what is $value um, below $least um"
  }
}

# CORE OUTLINE
set core_box [$block getCoreArea]
set left [expr {double([$core_box xMin]) / $dbu}]
set bottom [expr {double([$core_box yMin]) / $dbu}]
set right [expr {double([$core_box xMax]) / $dbu}]
set top [expr {double([$core_box yMax]) / $dbu}]
set die_box [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
    set corner_x [expr {double($x) / $dbu + $core_margin_x}]
    set corner_y [expr {double($y) / $dbu + $core_margin_y}]
  }
}
puts [format "core %.2f %.2f to %.2f %.2f, notch corner at %.2f %.2f" $left $bottom $right $top $corner_x $corner_y]

lassign [size_of u_fft_ram0] fft_width fft_height
lassign [size_of u_capture_ram0] capture_width capture_height
lassign [size_of u_satellite_ram] satellite_width satellite_height
set macro_limit [expr {$top - $north_band}]

# A macro whose pins face the north edge keeps a pin channel under revision B's strip as well.
set facing_limit [expr {min($macro_limit, $top - $strip_rows * $row_height - $pin_channel)}]

# FFT CLUSTER
# Two rows of three fill the lower leg, flush with its east edge. The south row faces up and the north row
# faces down, so the butterfly sits in the channel between them. The leg's west channel is left to the
# sample pins' flops and the scan pins.
set south_y [expr {$bottom + $edge_gap}]
set north_y [expr {$corner_y - $edge_gap - $fft_height}]
require "butterfly channel" [expr {$north_y - $south_y - $fft_height}] $butterfly_channel

set x [expr {$right - $edge_gap - 3 * $fft_width - 2 * $abut_gap}]
require "leg west channel" [expr {$x - $corner_x}] $pin_channel
foreach south {u_fft_ram2 u_fft_ram3 u_replica_ram1} north {u_fft_ram0 u_fft_ram1 u_replica_ram0} {
  lassign [place $south $x $south_y MX] placed_x
  place $north $placed_x $north_y R0
  set x [expr {$placed_x + $fft_width + $abut_gap}]
}
set fft_top [expr {$north_y + $fft_height}]

# NORTH-EAST COLUMN
# u_sum_ram faces down to the detector above the FFT cluster, u_satellite_ram sits back to back with it and
# faces up to the solver, and u_capture_ram3 faces down into the solver's channel from under the north band.
set column_x [expr {$right - $edge_gap - $capture_width}]
lassign [place u_sum_ram $column_x [expr {$fft_top + $pin_channel}] R0] - sum_y
lassign [place u_satellite_ram $column_x [expr {$sum_y + $capture_height + $abut_gap}] MX] - satellite_y
lassign [place u_capture_ram3 $column_x [expr {$macro_limit - $capture_height}] R0] - capture3_y
set solver_bottom [expr {$satellite_y + $satellite_height}]
require "detector channel" [expr {$sum_y - $fft_top}] $pin_channel
require "solver channel" [expr {$capture3_y - $solver_bottom}] $pin_channel

# WEST ARM
# u_capture_ram0 faces up across the capture channel to u_capture_ram1. u_capture_ram2 sits back to back with
# u_capture_ram1 and faces the north band. The FIFO sits east of u_capture_ram0 at the notch corner.
# The arm is just high enough for three macros, the capture channel and the deeper band over
# u_capture_ram2, so its pinless edges stand apart by the keep-out alone.
set arm_x [expr {$left + $edge_gap}]
lassign [place u_capture_ram0 $arm_x [expr {$corner_y + $arm_gap}] MX] - capture0_y
lassign [place u_capture_ram2 $arm_x [expr {$facing_limit - $capture_height}] MX] - capture2_y
lassign [place u_capture_ram1 $arm_x [expr {$capture2_y - $arm_gap - $capture_height}] R0] - capture1_y
require "capture channel" [expr {$capture1_y - $capture0_y - $capture_height}] $pin_channel
require "middle region" [expr {$column_x - $arm_x - $capture_width}] $pin_channel

# KEEP-OUTS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $least_row

# UTILIZATION FORECAST
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * double([$site getWidth]) * [$site getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "rows %.0f um2, synthesized cells %.0f um2, forecast at the routed stage %.1f%% (1.3 times)" \
  $row_area $cell_area [expr {130.0 * $cell_area / $row_area}]]

save_stage 2 macros
