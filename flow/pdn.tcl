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

# STACK KEEP-OUTS
# Routes that turn round a macro's corner crowd the gcell columns along its sides, and routes that leave a
# channel between two macros crowd the channel's mouth. A rail's via stack in such a column cuts the derated
# vertical capacity from 23 tracks to 9 and the horizontal one by a fifth. Metal2 blockages astride each
# macro's vertical sides, and over each channel between two macros of one column, keep pdngen from placing
# stacks there, and are removed once the grid stands. With the multiplier in the solver channel, the stacks in
# the channel's mouth and middle left 53 gcell edges over the derated capacity there.
#
# Every rail keeps the stacks on the straps of its own net nearest each of its ends, so that it is fed from both
# ends. A rail that a keep-out fed from one end only ran 107 um from the macro keep-out to its first stack, and a
# clock buffer at the open end doubled the block's static IR drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set strap_step [expr {$tm1_strap_pitch / 2}]
set strap_clearance [expr {$tm1_strap_width / 2 + 1.0}]
set rail_clearance [expr {$rail_width / 2 + 1.5}]

# RAILS
# Each rail lies on a row edge and runs along the rows that share it. A row standing N has VSS at its foot and
# VDD at its head, and the straps alternate from VSS at half a pitch in from the core's west edge.
set rails [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set foot [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}]
  set head [expr {$foot eq "VSS" ? "VDD" : "VSS"}]
  dict lappend rails [list [$box yMin] $foot] [list [$box xMin] [$box xMax]]
  dict lappend rails [list [$box yMax] $head] [list [$box xMin] [$box xMax]]
}
set kept_stacks [dict create]
dict for {rail pieces} $rails {
  lassign $rail y net
  set merged {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece left right
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
    } else {
      lappend merged $piece
    }
  }
  set parity [expr {$net eq "VSS" ? 0 : 1}]
  foreach piece $merged {
    lassign [lmap value $piece {expr {double($value) / $dbu}}] left right
    set first [expr {int(ceil(($left + $strap_clearance - $core_left - $strap_step) / $strap_step))}]
    set last [expr {int(floor(($right - $strap_clearance - $core_left - $strap_step) / $strap_step))}]
    if {($first - $parity) % 2} {
      incr first
    }
    if {($last - $parity) % 2} {
      incr last -1
    }
    # A strap just past a macro's keep-out stands in the gcell column beside the macro's corner, where a
    # stack left four tracks of nine for the routes round u_capture_ram3, so the next strap of the net feeds
    # that end instead.
    if {$core_left + $strap_step + $first * $strap_step - $left < 2 * $macro_halo && $left > $core_left + 1
        && $first + 2 <= $last} {
      incr first 2
    }
    if {$right - $core_left - $strap_step - $last * $strap_step < 2 * $macro_halo && $right < $core_right - 1
        && $last - 2 >= $first} {
      incr last -2
    }
    foreach index [lsort -unique -integer [list $first $last]] {
      if {$index < $first || $index > $last} continue
      dict lappend kept_stacks $y [expr {$core_left + $strap_step + $index * $strap_step}]
    }
  }
}

# A blockage over a box, cut round the stacks that the rails keep.
proc keepout {x1 y1 x2 y2} {
  set bands {}
  set low $y1
  foreach y [lsort -real [lmap y [dict keys $::kept_stacks] {expr {double($y) / $::dbu}}]] {
    if {$y + $::rail_clearance <= $y1 || $y - $::rail_clearance >= $y2} continue
    set gaps [lsort -real [lmap x [dict get $::kept_stacks [expr {round($y * $::dbu)}]] {
      expr {$x + $::strap_clearance > $x1 && $x - $::strap_clearance < $x2 ? $x : [continue]}}]]
    if {![llength $gaps]} continue
    lappend bands [list $low [expr {$y - $::rail_clearance}] {}]
    lappend bands [list [expr {$y - $::rail_clearance}] [expr {$y + $::rail_clearance}] $gaps]
    set low [expr {$y + $::rail_clearance}]
  }
  lappend bands [list $low $y2 {}]
  foreach band $bands {
    lassign $band bottom top gaps
    set bottom [expr {max($bottom, $y1)}]
    set top [expr {min($top, $y2)}]
    if {$top <= $bottom} continue
    set left $x1
    foreach x $gaps {
      lappend pieces [list $left [expr {$x - $::strap_clearance}]]
      set left [expr {$x + $::strap_clearance}]
    }
    lappend pieces [list $left $x2]
    foreach piece $pieces {
      lassign $piece left right
      if {$right <= $left} continue
      lappend ::blockages [odb::dbObstruction_create $::block $::metal2 {*}[lmap value [list $left $bottom $right $top] {
        expr {round($value * $::dbu)}}]]
    }
    set pieces {}
  }
}

set reach [expr {$macro_halo + $stack_keepout}]
set blockages {}
set channels {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  foreach side [list [$box xMin] [$box xMax]] {
    set side [expr {double($side) / $dbu}]
    keepout [expr {$side - $reach}] [expr {$low - $reach}] [expr {$side + $reach}] [expr {$high + $reach}]
  }
  foreach other $macros {
    set above [$other getBBox]
    set gap [expr {double([$above yMin] - [$box yMax]) / $dbu}]
    set left [expr {double(max([$box xMin], [$above xMin])) / $dbu}]
    set right [expr {double(min([$box xMax], [$above xMax])) / $dbu}]
    if {$gap > 0 && $gap <= $column_channel && $right > $left} {
      keepout $left $high $right [expr {$high + $gap}]
      lappend channels [list [expr {$left - $reach}] $high [expr {$right + $reach}] [expr {$high + $gap}]]
    }
  }
}

pdngen -failed_via_report [stage_file 5 pdn_failed_vias.rpt txt]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# METAL5 OVER CHANNELS
# The Metal5 straps only join the TopMetal1 straps to each other, and no rail, so they are cut back where they
# cross a channel between two macros of one column and its mouths. Every net between the multiplier and the
# rest of the solver leaves the solver channel by its west mouth, and with the straps in place the mouth's
# Metal3 and Metal5 ran 173 gcell edges over the derated capacity, and 35 with the straps cut at the channel.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set cut 0
foreach channel $channels {
  lassign [lmap value $channel {expr {round($value * $dbu)}}] left bottom right top
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set bands {}
      foreach sbox [$swire getWires] {
        set y [$sbox yCenter]
        if {[$sbox isVia] || [$sbox getTechLayer] ne $metal5 || $y <= $bottom || $y >= $top
            || [$sbox xMax] <= $left || [$sbox xMin] >= $right || [$sbox getDX] < $pin_channel * $dbu} continue
        foreach piece [list [list [$sbox xMin] $left] [list $right [$sbox xMax]]] {
          lassign $piece x1 x2
          if {$x2 - $x1 >= $pin_channel * $dbu} {
            odb::dbSBox_create $swire $metal5 $x1 [$sbox yMin] $x2 [$sbox yMax] STRIPE
          }
        }
        lappend bands [list [$sbox yMin] [$sbox yMax]]
        odb::dbSBox_destroy $sbox
        incr cut
      }
      # The straps' vias up to TopMetal1 go with them. The rails' stacks, with their short Metal5 pads, stay.
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set x [$sbox xCenter]
        set y [$sbox yCenter]
        if {$x <= $left || $x >= $right} continue
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "Metal5"} continue
        foreach band $bands {
          if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
            odb::dbSBox_destroy $sbox
            incr cut
            break
          }
        }
      }
    }
  }
}
puts "$cut Metal5 straps and vias cut back over [llength $channels] channels between macros"

save_stage 5 pdn
