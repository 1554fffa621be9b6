source flow/settings.tcl
load_corners 7 cts

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# NOTCH OBSTRUCTIONS
# The floorplan covers the notch with an obstruction on every layer, and the router keeps each layer's full
# spacing from it, so the sample-port pins that must end on the notch edge count as shorts. These
# obstructions take a spacing of zero here. Metal inside the notch is still a short and lies outside the die.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set notch_obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= $notch_x && [$box yMax] <= $notch_y} {
    $obstruction setMinSpacing 0
    incr notch_obstructions
  }
}
if {!$notch_obstructions} {
  error "no obstruction covers the notch"
}
puts "$notch_obstructions notch obstructions need no spacing"

# GLOBAL ROUTE
# The router goes on where only its derated capacity is exceeded, so the stage stops itself on any edge in the
# congestion report. A crowded floorplan then shows here and not in detailed routing.
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [expr {[llength [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]] / 3}]
}

proc stop_on_overflow {report} {
  set edges [overflow_edges $report]
  if {$edges} {
    error "global routing leaves $edges edges over the derated capacity, see $report"
  }
  puts "global routing leaves no edge over the derated capacity"
}

# The router's rounds against overflow are fixed at 100. By default it ends them once two rounds gain next to
# nothing, which left one to three edges over the derated capacity in the solver channel while it was 153 um
# high. The fixed rounds alone did not clear them, and the layouts of release 2.0 were routed with them.
set congestion [stage_file 8 congestion rpt]
set route_rounds 100
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations $route_rounds -verbose
stop_on_overflow $congestion
estimate_parasitics -global_routing
set report [stage_file 8 global_timing txt]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -few_cells {*}$repair_limits
repair_timing -hold -hold_margin $hold_margin {*}$repair_limits
detailed_placement
check_placement -verbose
global_route -end_incremental

# Where the incremental route, which routes again only the nets that the repair changed, leaves an edge over the
# derated capacity, the whole design is routed again. It did so by one track at the solver channel's west mouth
# where a full route of the same design had room.
if {[overflow_edges $congestion]} {
  puts "the incremental route leaves [overflow_edges $congestion] edges over the derated capacity, so every net is routed again"
  file delete -force $congestion
  global_route -congestion_report_file $congestion -congestion_iterations $route_rounds -verbose
}
stop_on_overflow $congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# DECOUPLING
# Decap cells fill every gap that takes one before detailed routing, which keeps Metal1 clear of them. The ECO
# rounds take them out around new cells and set them back where they still fit.
analyze_power_grid -net VDD -fed_at_ports
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
set decaps [lmap inst [$block getInsts] {expr {[string match sg13g2_decap_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
puts "decoupling: [llength $decaps] decap cells"
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [stage_file 8 route_drc rpt] -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1
check_antennas

save_stage 8 route
