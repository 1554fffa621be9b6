# RESET TREES
# Each synchronized reset reaches up to a thousand reset pins across the die. Left to repair, the core reset came
# through chains of up to 29 small buffers and was released 8.1 ns into the 8.7 ns cycle. The tree is
# planned here instead. The loads are halved along the longer side of their box until each group fits under the
# fanout limit, a buffer goes to the centre of each group, and the buffers are grouped the same way up to the
# synchronizer's mux, which drives one root buffer beside it. The cells and nets of the tree are dont_touch,
# since repair otherwise shrank its buffers and rebuilt chains between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A group's wires would have to go round a macro that stands inside its box.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}

proc crosses_macro {left bottom right top} {
  foreach box $::macro_boxes {
    lassign $box macro_left macro_bottom macro_right macro_top
    if {$left < $macro_right && $right > $macro_left && $bottom < $macro_top && $top > $macro_bottom} {
      return 1
    }
  }
  return 0
}

# Splits {x y pin} items into groups of at most size, each about the same count. Where a span is given, a group
# is also at most that across its box, and no macro stands inside the box.
proc place_groups {items size span {macros 1}} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  if {$count == 1 || ($count <= $size && $width + $height <= $span && ($span >= 1e9 || !$macros ||
      ![crosses_macro $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]))} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {round(double($count) * (($groups + 1) / 2) / $groups)}]
  return [concat [place_groups [lrange $sorted 0 $first-1] $size $span $macros] \
    [place_groups [lrange $sorted $first end] $size $span $macros]]
}

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The input pin of the cell that drives a pin's net.
proc driver_input {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      foreach input [[$pin getInst] getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
  error "no driver with an input for [pin_name $iterm]"
}

# Loads of a net, looking through the buffers that placement's timing repair put on it. The buffers are returned
# too, for removal.
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lassign [loads_through_buffers [$output getNet]] more_loads more_buffers
          lappend loads {*}$more_loads
          lappend buffers {*}$more_buffers
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

# Repeaters halve every wire of a tree net that runs further than reset_segment from its driver. A long root
# net between switching neighbours was the one reset net that the router's repair still warned about.
proc repeat_far_loads {net cell prefix} {
  set nets [list $net]
  set added {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [pin_place $driver] x y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_place $iterm] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) <= $::reset_segment} continue
      set name ${prefix}_$::repeater_count
      incr ::repeater_count
      insert_buffer -load_pins [pin_name $iterm] -buffer_cell $cell \
        -location [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]] -buffer_name $name -net_name ${name}_net
      set input [driver_input $iterm]
      lappend added [$input getInst] [$iterm getNet]
      lappend nets [$iterm getNet]
    }
  }
  return $added
}
set repeater_count 0

proc mark_tree {objects rule} {
  foreach object $objects {
    $object setDoNotTouch 1
    if {[string match *dbNet* $object]} {
      assign_ndr -ndr $rule -net [$object getName]
    }
  }
}

proc build_reset_tree {synchronizer} {
  set stage [$::block findNet $synchronizer.stage2]
  if {$stage eq "NULL"} {
    error "no net $synchronizer.stage2"
  }
  # The scan mux may come out of synthesis as a mux cell or as a few gates, and synthesis may split the reset's
  # logic loads off along a chain of inverters, so the tree's root is the net that reaches the most reset pins
  # within a few gates of the last stage, not counting inverters and buffers.
  set net NULL
  set best 0
  set nets [list [list $stage 0]]
  set seen [dict create]
  while {[llength $nets]} {
    lassign [lindex $nets 0] candidate depth
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $candidate]} continue
    dict set seen $candidate 1
    set resets 0
    foreach iterm [lindex [loads_through_buffers $candidate] 0] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    if {$resets > $best} {
      set best $resets
      set net $candidate
    }
    if {$depth >= 3} continue
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [regexp {^sg13g2_(s?dfr|dl)} [[$inst getMaster] getName]]} continue
      set step [expr {[regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]] ? 0 : 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + $step}]]
        }
      }
    }
  }
  if {$net eq "NULL" || $best < $::tree_cluster} {
    error "no reset net with more than $::tree_cluster reset pins after $synchronizer.stage2"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set name [string map {u_ {} . _} $synchronizer]

  # SCAN MUX
  # The gates of the scan mux are set beside the cell that drives the root. Placed apart, an AND2 of the core
  # reset's mux drove a 220 um wire to the next gate, and the router's repair warned that switching neighbours
  # could move that net by 0.71 of the supply.
  set mux_cells {}
  set inputs [list [list [$driver getInst] 0]]
  while {[llength $inputs]} {
    lassign [lindex $inputs 0] inst depth
    set inputs [lrange $inputs 1 end]
    if {$depth >= 3} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set cell NULL
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set cell [$pin getInst]
        }
      }
      if {$cell eq "NULL"} continue
      set master [[$cell getMaster] getName]
      set fanout [llength [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
      if {[[$cell getMaster] isSequential] || [regexp {^sg13g2_buf_} $master] || $fanout > 3 || $cell in $mux_cells} continue
      lappend mux_cells $cell
      lappend inputs [list $cell [expr {$depth + 1}]]
    }
  }
  foreach cell $mux_cells {
    $cell setLocation {*}[[$driver getInst] getLocation]
  }

  lassign [loads_through_buffers $net] loads buffers
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set items [lmap iterm $loads {concat [pin_place $iterm] [list $iterm]}]
  set loads [llength $items]
  set removed [llength $buffers]

  set level 0
  set buffers 0
  set tree [list $net]
  while {[llength $items] > 1} {
    set cell [lindex $::reset_buffers [expr {min($level, [llength $::reset_buffers] - 1)}]]
    set span [expr {$level < [llength $::reset_spans] ? [lindex $::reset_spans $level] : 1e9}]
    set groups [place_groups $items $::tree_cluster $span]
    set root [expr {[llength $groups] == 1}]
    if {$root} {
      set cell [lindex $::reset_buffers end]
    }
    set next {}
    set index 0
    foreach group $groups {
      set location [expr {$root ? [pin_place $driver] : [centre $group]}]
      insert_buffer -load_pins [lmap item $group {pin_name [lindex $item 2]}] -buffer_cell $cell -location $location \
        -buffer_name ${name}_tree_${level}_$index -net_name ${name}_tree_net_${level}_$index
      set input [driver_input [lindex $group 0 2]]
      lappend tree [$input getInst] [[lindex $group 0 2] getNet]
      lappend next [concat $location [list $input]]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  set trunk {}
  foreach object $tree {
    if {[string match *dbNet* $object] && [regexp {_tree_net_(\d+)_} [$object getName] -> net_level] && $net_level >= 2} {
      lappend trunk {*}[repeat_far_loads $object [lindex $::reset_buffers end] ${name}_trunk]
    }
  }
  mark_tree $tree reset_spacing
  mark_tree $trunk reset_trunk_spacing
  foreach object $tree {
    if {[string match *dbNet* $object] && [regexp {_tree_net_(\d+)_} [$object getName] -> net_level] && $net_level >= 2} {
      assign_ndr -ndr reset_trunk_spacing -net [$object getName]
    }
  }
  puts [format "%s: %d loads, %d repair buffers removed, %d tree buffers in %d levels, %d trunk repeaters" \
    $synchronizer $loads $removed $buffers $level [expr {[llength $trunk] / 2}]]

  # SCAN PATH
  # In shift the port's own reset takes the mux's other input into the same tree. Its way from the port buffer
  # to the synchronizer is planned too, in place of the repair chain that placement left on it.
  set source_net [[$::block findBTerm [dict get $::reset_ports $synchronizer]] getNet]
  # The port buffer drives the long way in, so it is held at the trunk's strength. Repair had shrunk it to the
  # smallest buffer, and the router's repair then warned that switching neighbours could move this net.
  set port_buffer NULL
  foreach iterm [$source_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
      set source_net [[$port_buffer findITerm X] getNet]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "$synchronizer: no buffer on its reset port"
  }
  $port_buffer swapMaster [[ord::get_db] findMaster [lindex $::reset_buffers 1]]
  lassign [loads_through_buffers $source_net] input_loads input_buffers
  if {[llength $input_buffers]} {
    remove_buffers {*}$input_buffers
  }
  if {[llength $input_loads] > $::tree_cluster} {
    error "$synchronizer: [llength $input_loads] loads on its reset input"
  }
  set items [lmap iterm $input_loads {concat [pin_place $iterm] [list $iterm]}]
  insert_buffer -load_pins [lmap item $items {pin_name [lindex $item 2]}] -buffer_cell [lindex $::reset_buffers 1] \
    -location [centre $items] -buffer_name ${name}_input -net_name ${name}_input_net
  set source_net [[driver_input [lindex $input_loads 0]] getNet]
  set input_tree [list [[driver_input [lindex $input_loads 0]] getInst] [[lindex $input_loads 0] getNet] $source_net \
    $port_buffer]
  lappend input_tree {*}[repeat_far_loads $source_net [lindex $::reset_buffers 1] ${name}_input_repeater]
  mark_tree $input_tree reset_spacing
  puts [format "%s: reset input from %s, %d repair buffers removed, %d planned buffers" $synchronizer \
    [$source_net getName] [llength $input_buffers] [expr {[llength $input_tree] / 2}]]
}

# A reset wire between busy neighbours could be pulled over the threshold, which resets registers, so the
# tree's nets are routed at twice the least spacing.
create_ndr -name reset_spacing -spacing *2
create_ndr -name reset_trunk_spacing -spacing *3
foreach synchronizer {u_core_reset u_axi_reset u_fe_reset} {
  build_reset_tree $synchronizer
}
