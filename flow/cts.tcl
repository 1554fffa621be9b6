source flow/settings.tcl
load_corners 6 place 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Midway between early and late arrival of the rising clock edge at a pin, at the slow corner.
proc latency {pin} {
  with_output_to_variable text {report_arrival -scene slow [get_pins $pin]}
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock edge at $pin: $text"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [latency $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins below a net, through the buffers and inverters of the tree. Clock gates are not followed.
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[sinks_below [$output getNet]]
        }
      }
    } elseif {![string match *lgcp* $master] && [[$iterm getMTerm] getName] in {CLK GATE_N}} {
      lappend found [pin_name $iterm]
    }
  }
  return $found
}

# The net that the root buffer of a clock's tree drives.
# The builder can give a small tree two top buffers, or an inverter at the top. One buffer in front of them
# then makes the single root, in the port's own phase, that the delay chains and taps below hang from.
proc tree_root {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set inverted [expr {[llength $loads] == 1 && ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if {[llength $loads] > 1 || $inverted} {
    delay_before [lmap iterm $loads {pin_name $iterm}] $::macro_group_buffer [centre_of $loads] ${port}_root
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] cells, not the one root buffer of its tree"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "the root cell of $port has no output"
}

proc load_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [location_of $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# One buffer more before the given pins, at a place, so that repeated calls build a chain towards them.
set buffer_count 0
proc delay_before {pins cell location prefix} {
  insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
    -buffer_name ${prefix}_$::buffer_count -net_name ${prefix}_$::buffer_count
  incr ::buffer_count
  estimate_parasitics -placement
}

# TREE
# Revision B keeps revision A's tree, whose buffers moved with the cells, so long clock wires get repeaters.
if {$revision eq "A"} {
  source flow/tree.tcl
} else {
  # A leaf cell far from the registers it drives moves to them. A register that moved away from the others of
  # its leaf, some across a macro, gets a twin of the leaf cell beside it, so that no leaf wire grows longer
  # than A's. Registers near each other share a twin. The twin hangs from the nearest tree net of the leaf's
  # own depth, phase and clock gate that has room under the fanout of 8, so that its latency is the leaf's.
  # Where no such net has room, a strong buffer behind the leaf cell drives them.
  set tree_cells [clock_tree_cells $block]
  set twins 0
  set chained 0
  set moved 0

  # Each tree net with its depth, phase and the clock gate or port above it, to find a net that can drive a
  # twin with the same latency.
  set levels [dict create]
  set queue {}
  foreach port {clk axi_clk fe_clk} {
    set net [[$block findBTerm $port] getNet]
    dict set levels [$net getName] [list 0 0 $port]
    lappend queue $net
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [dict get $levels [$net getName]] depth phase domain
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $name]} continue
      set child [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}] 0]
      if {$child eq "" || [dict exists $levels [$child getName]]} continue
      set child_phase [expr {[string match sg13g2_inv_* $name] ? 1 - $phase : $phase}]
      set child_domain [expr {[string match *lgcp* $name] ? [$inst getName] : $domain}]
      dict set levels [$child getName] [list [expr {$depth + 1}] $child_phase $child_domain]
      lappend queue $child
    }
  }

  # The tree net of a depth, phase and domain, with room for one load more, whose driver is nearest a place.
  proc roomy_net {level x y} {
    set best ""
    set best_distance 1e9
    dict for {name entry} $::levels {
      if {$entry ne $level} continue
      set net [$::block findNet $name]
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads >= $::tree_cluster} continue
      lassign [location_of $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    return $best
  }
  foreach inst $tree_cells {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2} continue
    if {[llength [lmap iterm $loads {expr {[lsearch -exact $tree_cells [$iterm getInst]] < 0 ? [continue] : 1}}]]} continue
    set xs [lsort -real [lmap iterm $loads {lindex [location_of $iterm] 0}]]
    set ys [lsort -real [lmap iterm $loads {lindex [location_of $iterm] 1}]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    lassign [location_of $output] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) > $leaf_reach} {
      $inst setLocation [expr {round($middle_x * $dbu)}] [expr {round($middle_y * $dbu)}]
      incr moved
    }
    set groups {}
    foreach iterm $loads {
      lassign [location_of $iterm] x y
      if {abs($x - $middle_x) + abs($y - $middle_y) <= $leaf_reach} continue
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_x group_y members
        if {abs($x - $group_x) + abs($y - $group_y) <= $leaf_reach} {
          lset groups $index [list $group_x $group_y [concat $members [list $iterm]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    foreach group $groups {
      lassign $group - - members
      set name [$inst getName]_twin_$twins
      lassign [centre_of $members] twin_x twin_y
      set twin_master $master
      set source [roomy_net [dict get $levels [[$input getNet] getName]] $twin_x $twin_y]
      if {$source eq ""} {
        set source [$output getNet]
        set twin_master [[ord::get_db] findMaster $macro_tap_buffer]
        incr chained
      }
      set twin [odb::dbInst_create $block $twin_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$twin findITerm A] connect $source
      [$twin findITerm [expr {[string match *inv* [$twin_master getName]] ? "Y" : "X"}]] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      $twin setLocation [expr {round($twin_x * $dbu)}] [expr {round($twin_y * $dbu)}]
      $twin setPlacementStatus PLACED
      incr twins
    }
  }
  puts "$moved leaf cells moved to their registers, $twins leaf twins for registers more than $leaf_reach um from the others,\
    $chained of them buffers behind the leaf cell, for want of a tree net with room"

  global_connect
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets
}

detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# Budgets count from the mean arrival at the registers, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_limits
repair_timing -hold -hold_margin $hold_margin {*}$repair_limits
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set report [stage_file 7 cts_timing txt]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -digits 3 -sort_by_slack >> $report
report_checks -path_delay min -digits 3 -sort_by_slack >> $report
report_design_area >> $report

save_stage 7 cts
