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

# Register clock pins below a net, through the buffers, inverters and clock gates of the tree, but for the
# gates in skip.
proc sinks_below {net {skip {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] || ([string match *lgcp* [$master getName]]
        && [[$iterm getMTerm] getName] eq "CLK" && [lsearch -exact $skip $inst] < 0)} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[sinks_below [$output getNet] $skip]
        }
      }
    } elseif {![string match *lgcp* [$master getName]] && ![$master isBlock] && [[$iterm getMTerm] getName] in {CLK GATE_N}} {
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
  source flow/scan_order.tcl
} else {
  source flow/cts_b.tcl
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
