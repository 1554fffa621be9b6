source flow/settings.tcl

# Revision B keeps revision A's macros and scan flops, so its pins follow its floorplan. The same rules then
# give every pin revision A's place, but the north pins, which follow the lower edge.
if {$revision eq "A"} {
  load_stage 2 macros
} else {
  load_stage 1 floorplan
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Bits of each named port in the order given, lowest bit first.
proc ports_of {names} {
  set ordered {}
  foreach name $names {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp {^(.+)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
        lappend bits [list $index $port]
      }
    }
    if {![llength $bits]} {
      error "no port named $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

proc macro_box {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  error "macro $name not found"
}

# Ports spread evenly from a start point along one edge, on the track grid. Each pin's centre lies half its
# least length inside the edge, so that the pin stays within the L-shaped die.
proc place_row {ports layer start_x start_y step_x step_y} {
  set index 0
  foreach port $ports {
    set x [expr {$start_x + $index * $step_x}]
    set y [expr {$start_y + $index * $step_y}]
    if {$step_y} {
      set y [expr {round($y / 0.42) * 0.42}]
    } else {
      set x [expr {round($x / 0.48) * 0.48}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y]
    incr index
  }
}

set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set notch_x $width
set notch_y $height
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign [lmap value $point {microns $value}] x y
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
puts [format "die %.2f x %.2f um, notch corner at %.2f %.2f" $width $height $notch_x $notch_y]

# NORTH EDGE
# Clocks, resets and the AXI4-Lite port, centred on the die. Revision B keeps these x positions.
set north [ports_of $north_ports]
set span [expr {([llength $north] - 1) * $north_pin_pitch}]
set inset 0.36
place_row $north $vertical_pin_layer [expr {($width - $span) / 2}] [expr {$height - $inset}] $north_pin_pitch 0

# EAST EDGE
# Trigger, timestamp and interrupt face the solver's channel, well under the revision B strip. The row starts
# where release 1.3 has it, centred on the channel as it then stood, since every release keeps its pins.
lassign [macro_box u_satellite_ram] - - - channel_bottom
lassign [macro_box u_capture_ram3] - channel_top
set east [ports_of $east_ports]
set east_top [expr {$channel_bottom + $east_pin_start + ([llength $east] - 1) * $east_pin_pitch}]
if {$east_top > $channel_top} {
  error "the east pins run past the solver channel's top at $channel_top um"
}
place_row $east $horizontal_pin_layer [expr {$width - $inset}] [expr {$channel_bottom + $east_pin_start}] 0 $east_pin_pitch

# NOTCH
# The sample port sits on the notch's top edge, between u_capture_ram0 and the inner corner, next to the FIFO.
lassign [macro_box u_capture_ram0] - - capture_right
set notch [ports_of $notch_ports]
set span [expr {([llength $notch] - 1) * $notch_pin_pitch}]
place_row $notch $vertical_pin_layer [expr {($capture_right + $notch_x - $span) / 2}] \
  [expr {$notch_y + $inset}] $notch_pin_pitch 0

# SOUTH EDGE
# Scan ports in the lower leg's west channel, between the notch and u_fft_ram2. The row starts where release 1.3
# has it, centred in the channel, so that a change of the FFT rows cannot move a pin that every release keeps.
set south [ports_of $south_ports]
place_row $south $vertical_pin_layer [expr {$notch_x + $south_pin_start}] $inset $south_pin_pitch 0
lassign [macro_box u_fft_ram2] fft_left
if {$notch_x + $south_pin_start + ([llength $south] - 1) * $south_pin_pitch > $fft_left} {
  error "the scan pins run past u_fft_ram2's west edge at $fft_left um"
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

save_stage 3 pins
