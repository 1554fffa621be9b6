source flow/settings.tcl

# PATCH
# One operation a line, and # starts a comment:
#   net NET                    a new net
#   connect INSTANCE PIN NET   the pin leaves its net, if it has one, for NET
#   disconnect INSTANCE PIN    the pin is left open
# Names are those of the routed netlist, and NET may also be given as INSTANCE/PIN, the net on that pin when the
# line is applied. The base layers are frozen, so a line that would add, remove, move or resize a cell is refused
# with the rest of the patch, before the database is read.
set patch_file $::env(ECO_PATCH)
set arity {net 1 connect 3 disconnect 2}
set cell_edits {add insert create remove delete resize size swap replace move place}
set operations {}
set refusals {}
set handle [open $patch_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  set verb [lindex $words 0]
  if {![llength $words]} {
    continue
  } elseif {[dict exists $arity $verb]} {
    if {[llength $words] - 1 != [dict get $arity $verb]} {
      lappend refusals "line $number: $verb takes [dict get $arity $verb] names"
    } else {
      lappend operations $number $words
    }
  } elseif {[string tolower $verb] in $cell_edits} {
    lappend refusals "line $number: '$verb' would change a cell, and the base layers are frozen"
  } else {
    lappend refusals "line $number: unknown operation '$verb'"
  }
}
close $handle
if {[llength $refusals]} {
  foreach refusal $refusals {
    puts "REFUSED $refusal"
  }
  error "$patch_file refused on [llength $refusals] lines"
}
if {![llength $operations]} {
  error "$patch_file holds no operation"
}

# DATABASE
load_corners 11 base
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every cell with its master, place and orientation, fill included.
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

# The routed netlist keeps bus brackets escaped, a patch may give them plain. Naming a net by a register's pin
# keeps a patch valid on a new layout, where buffer and net names change and register names do not.
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL" && $kind eq "Net" && [regexp {^(.+)/([^/]+)$} $name - inst_name pin]} {
    set inst [find_object Inst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
      set object [[$inst findITerm $pin] getNet]
    }
  }
  return $object
}

proc report_state {title report} {
  puts $report "== $title"
  foreach command {{report_worst_slack -max -digits 3} {report_tns -digits 3} {report_worst_slack -min -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}} {
    with_output_to_variable text $command
    puts $report $text
  }
}

# EXTRACTED TIMING
extract_corners [stage_file 12 routed spef]
set report [open [stage_file 12 metal_eco_timing txt] w]
report_state "routed start, extracted" $report

# EDITS
# Spare cells, their tie nets and the revision cells are dont_touch, which forbids any change to their pins. It
# is lifted from what the patch edits and set again once the nets are routed.
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}

set cells_before [cell_places]
global_route -start_incremental
set faults {}
set touched_nets {}
set touched_insts {}
set released {}
foreach {number words} $operations {
  lassign $words verb name pin net_name
  if {$verb eq "net"} {
    if {[find_object Net $name] ne "NULL"} {
      lappend faults "line $number: net $name exists already"
    } else {
      odb::dbNet_create $block $name
    }
    continue
  }
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    lappend faults "line $number: no instance $name"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend faults "line $number: [[$inst getMaster] getName] $name has no pin $pin"
    continue
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    lappend faults "line $number: $name/$pin is a supply pin"
    continue
  }
  set old_net [$iterm getNet]
  if {$verb eq "connect"} {
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
      lappend faults "line $number: no net $net_name"
      continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      lappend faults "line $number: $net_name is a supply net"
      continue
    }
    release $inst
    release $net
    if {$old_net ne "NULL"} {
      release $old_net
      $iterm disconnect
      lappend touched_nets [$old_net getName]
    }
    $iterm connect $net
    lappend touched_nets [$net getName]
  } else {
    if {$old_net eq "NULL"} {
      lappend faults "line $number: $name/$pin is open already"
      continue
    }
    release $inst
    release $old_net
    $iterm disconnect
    lappend touched_nets [$old_net getName]

    # An output keeps a net of its own with no load, as synthesis leaves an unused output. A cell with no net
    # at all drops out of the written netlist, and the frozen comparison then counts it as removed.
    if {[$iterm isOutputSignal]} {
      set open_name [regsub -all {[^A-Za-z0-9_]} "eco_open_${name}_$pin" _]
      if {[find_object Net $open_name] ne "NULL"} {
        lappend faults "line $number: net $open_name exists already"
        continue
      }
      $iterm connect [odb::dbNet_create $block $open_name]
    }
  }
  dict set touched_insts [$inst getName] $inst
}
set touched_nets [lsort -unique $touched_nets]

# A net that the edit left with no pin at all, such as the open output net of a tie cell that now drives the bit,
# is removed with its wires.
set emptied_nets {}
foreach name $touched_nets {
  set net [find_object Net $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend emptied_nets $name
    odb::dbNet_destroy $net
  }
}
set touched_nets [lmap name $touched_nets {
  if {$name in $emptied_nets} continue
  set name
}]
set opened_nets {}
foreach net [$block getNets] {
  if {[string match eco_open_* [$net getName]]} {
    lappend opened_nets [$net getName]
  }
}

# CONNECTIVITY
# An edited cell keeps every input connected, and every edited net keeps one driver for its loads.
dict for {name inst} $touched_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend faults "input $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}
foreach name $touched_nets {
  set net [find_object Net $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    lappend faults "net $name has $drivers drivers"
  } elseif {$loads && !$drivers} {
    lappend faults "net $name has $loads loads and no driver"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "REFUSED $fault"
  }
  error "$patch_file refused: [llength $faults] faults"
}

# ROUTING
# The edited nets lose their wires and are routed again around the rest. Antennas are mended with metal alone.
foreach name $touched_nets {
  set wire [[find_object Net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal ECO: [llength $touched_nets] nets to route again: [join $touched_nets {, }]"
global_route -end_incremental
repair_antennas $antenna_diode -jumper_only -ratio_margin $antenna_margin
set route_options [expr {[info exists ::env(ECO_ROUTE_OPTIONS)] ? $::env(ECO_ROUTE_OPTIONS) : {}}]
set drc_report [stage_file 12 metal_eco_drc rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1 \
  {*}$route_options
set antenna_nets [check_antennas -report_file [stage_file 12 metal_eco_antenna rpt]]
foreach object [lsort -unique $released] {
  $object setDoNotTouch 1
}
puts "metal ECO: dont_touch lifted from [llength [lsort -unique $released]] cells and nets for the edit and set again"

# CHECKS
# The router cures antennas on its own. Where it adds a cell for that the layout is no longer metal-only, so
# every cell is compared with the start.
if {![string is integer -strict $antenna_nets]} {
  lappend faults "the antenna check returned '$antenna_nets', not a count"
} elseif {$antenna_nets} {
  lappend faults "$antenna_nets nets break the antenna rules"
}
set markers 0
if {[file size $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {!$markers} {
    lappend faults "$drc_report is not empty and lists no violation type"
  }
}
if {$markers} {
  lappend faults "the router left $markers violations, see $drc_report"
}
set cells_after [cell_places]
set cell_faults [llength $faults]
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend faults "cell $name was removed"
  } elseif {[dict get $cells_after $name] ne $place} {
    lappend faults "cell $name changed from $place to [dict get $cells_after $name]"
  }
}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend faults "cell $name ($place) was added"
  }
}
set cell_faults [expr {[llength $faults] - $cell_faults}]
puts "metal ECO: $markers router violations, $antenna_nets antenna nets, $cell_faults of [dict size $cells_before] cells changed"
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAULT $fault"
  }
  write_db [stage_file 12 metal_eco_failed]
  error "the metal ECO failed its checks, its database is [stage_file 12 metal_eco_failed]"
}

# FINAL VIEWS
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd $stage_dir/final_power.v

# RESULT
extract_corners $stage_dir/final.spef
report_state "after the metal ECO, extracted" $report
foreach name $touched_nets {
  puts $report "== through $name"
  with_output_to_variable text {report_checks -path_delay min_max -through [get_nets $name] -digits 3 -format end}
  puts $report $text
}
close $report

# ECO REPORT
# Every net routed again with its new wire, and every spare cell that the patch put to use with its nets.
set dbu [$block getDbUnitsPerMicron]
set summary [open [stage_file 12 metal_eco_report txt] w]
puts $summary "patch [file tail $patch_file] on [file tail $stage_dir]"
puts $summary "nets removed, with no pin left: [join $emptied_nets {, }]"
puts $summary "outputs left open on a net of their own: [join $opened_nets {, }]"
puts $summary "nets routed again: [llength $touched_nets]"
foreach name $touched_nets {
  set net [find_object Net $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set pins [llength [$net getITerms]]
  puts $summary [format "  %-48s %3d pins %9.1f um" $name $pins $length]
}
set spares [lsort [lsearch -all -inline -regexp [dict keys $touched_insts] {^spare_}]]
puts $summary "spare cells used: [llength $spares]"
foreach name $spares {
  set inst [find_object Inst $name]
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $summary [format "  %-22s %-16s at %8.2f %8.2f  %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $pins " "]]
}

# The base layers cannot take a repair of their own, so the ECO must meet timing in every loaded corner as
# routed. A miss stops the stage for a repair in metal (spare buffers or inverters, other layers).
foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack($side)]} {
    close $summary
    error "no worst $side slack in: $text"
  }
}
puts $summary "worst slack after the ECO, every loaded corner: setup $slack(max) ns, hold $slack(min) ns"
close $summary
if {$slack(max) < 0 || $slack(min) < 0} {
  error "the metal ECO misses timing: setup $slack(max) ns, hold $slack(min) ns"
}
