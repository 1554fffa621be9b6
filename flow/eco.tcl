source flow/settings.tcl

# MODE
# Sign-off times the shift mode on its own constraints, whose port budgets refer to other clock pins than the
# functional ones. Its hold is repaired in a second round, on the functional round's result. That round loads
# the fast corners alone: the budgets refer to a register picked over the loaded corners, and with the slow
# ones loaded too the round read 0.1 ns more hold at the fe_rst_n and scan_in ports than sign-off, which then
# failed revision B by 0.014 ns.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$mode eq "func"} {
  set stage {9 eco}
  load_corners 8 route
} else {
  set stage {10 shift}
  set repair_corners {fast platform_fast}
  load_corners 9 eco 1 constraints/$design.shift.sdc
}
set number [lindex $stage 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each net's pins with their places and cells, to find the nets that the repair touches or resizes.
proc pin_places {} {
  set places {}
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

proc report_state {title report} {
  puts $report "== $title"
  with_output_to_variable text {report_worst_slack -max -digits 3}
  puts $report $text
  with_output_to_variable text {report_tns -digits 3}
  puts $report $text
  with_output_to_variable text {report_worst_slack -min -digits 3}
  puts $report $text
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts $report $text
}

# EXTRACTED TIMING
extract_corners [stage_file $number routed spef]
set report [open [stage_file $number {*}[lrange $stage 1 end]_timing txt] w]
report_state "routed, extracted" $report

# REPAIR
# The repair runs on extracted wires. Cells it adds or moves are legalized, the wires of every net whose pins
# changed are taken out, and those nets are routed again around the rest.
set before [pin_places]
global_route -start_incremental

# DECAP CELLS
# New and moved cells may take the places of decap cells, which leave for the repair and come back wherever
# they still fit. The wires around them were routed with them in place.
set decap_places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    lappend decap_places [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

if {$mode eq "func"} {
  source flow/sram_taps.tcl
  repair_design
  repair_timing -setup -setup_margin $setup_margin -few_cells {*}$repair_limits
}
# The shift round sees the fast corners alone, so it only adds hold buffers and sizes no cell. Revision B's shift
# round sized a load buffer down to buf_1, which then drove u_satellite_ram's A_BM[25] at 0.71 ns at the slow
# corner, over the pin's limit of 0.60 ns.
set sized_held {}
if {$mode ne "func"} {
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      lappend sized_held $inst
    }
  }
}
repair_timing -hold -hold_margin $hold_margin {*}$repair_limits
foreach inst $sized_held {
  $inst setDoNotTouch 0
}
detailed_placement

set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {row cells} $row_cells {
  dict set row_cells $row [lsort -integer -index 0 $cells]
}
set restored 0
foreach place $decap_places {
  lassign $place name master x y orient
  set right [expr {$x + [$master getWidth]}]
  if {[dict exists $row_cells $y]} {
    set cells [dict get $row_cells $y]
    set index [lsearch -bisect -integer -index 0 $cells $x]
    set taken 0
    foreach neighbour [lrange $cells [expr {max($index, 0)}] [expr {$index + 1}]] {
      lassign $neighbour left cell_right
      if {$left < $right && $cell_right > $x} {
        set taken 1
      }
    }
    if {$taken} continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "ECO: [llength $decap_places] decap cells taken out, $restored set back"
set changed 0
dict for {name pins} [pin_places] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: $changed nets to route again"
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
detailed_route -output_drc [stage_file $number [lindex $stage 1]_drc rpt] -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas

# RESULT
extract_corners [stage_file $number [lindex $stage 1] spef]
report_state "after the ECO, extracted" $report
close $report

save_stage {*}$stage
