source flow/settings.tcl
set work $::env(POWER_WORK)
set windows $::env(POWER_WINDOWS)

# DESIGN AND PARASITICS
foreach lib $typ_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# A driver without parasitics on a net with loads means a SPEF of another layout. Unread inputs, tie cells
# without loads and unused SRAM outputs have none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded {}
set unloaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {[llength $loaded]} {
  puts "POWER parasitics: [llength $loaded] drivers of loaded nets have none, the first [lindex $loaded 0]"
  exit 1
}
puts "POWER parasitics: $unloaded drivers without them drive no load"

set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# NETLIST
# Every connected pin of an instance with its direction and net, for the unit tracing, and the instances that
# the clock reaches at an output.
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

set table [open $work/pins.tsv w]
foreach pin [get_pins -hierarchical *] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL"} {
    puts $table "[plain $pin]\t[get_property $pin direction]\t[plain $net]"
  }
}
close $table

set table [open $work/clock_cells.txt w]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    puts $table [plain [$pin instance]]
  }
}
close $table

# The timer counts the SRAMs among the registers, but they stay a class of their own.
set registers {}
foreach inst [all_registers -cells] {
  if {![string match RM_* [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}
set data_pins {}
set table [open $work/registers.tsv w]
foreach inst $registers {
  set clock_pins {}
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins [get_property $pin lib_pin_name]
    } else {
      lappend data_pins $pin
    }
  }
  puts $table "[plain $inst]\t[join $clock_pins ,]"
}
close $table

# WINDOWS
# The SRAM models are kept out of the simulator's activity dump, so each SRAM pin takes the activity of its net,
# which is the same signal in a run without delays.
proc annotate_macros {file} {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] net density duty
    set activity($net) [list $density $duty]
  }
  close $handle
  set count 0
  set missing {}
  foreach inst [get_cells -filter "ref_name =~ RM_*"] {
    foreach pin [get_pins -of_objects $inst] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set name [plain $net]
      if {![info exists activity($name)]} {
        lappend missing $name
        continue
      }
      sta::set_power_pin_activity $pin {*}$activity($name)
      incr count
    }
  }
  return [list $count $missing]
}

proc write_power {file instances} {
  set table [open $file w]
  foreach inst $instances {
    puts $table "[plain $inst]\t[get_property $inst ref_name]\t[join [sta::instance_power $inst [sta::cmd_scene]] \t]"
  }
  close $table
}

foreach window $windows {
  read_saif -scope bench/dut $work/$window.saif
  lassign [annotate_macros $work/$window.nets.tsv] count missing
  if {[llength $missing]} {
    puts "POWER $window: [llength $missing] SRAM nets have no activity, the first [lindex $missing 0]"
    exit 1
  }
  report_activity_annotation > $work/$window.annotation.txt
  set handle [open $work/$window.annotation.txt]
  set text [read $handle]
  close $handle
  if {![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
    puts "POWER $window: the annotation report has no unannotated count"
    exit 1
  }
  puts "POWER $window: $count SRAM pins from their nets, $unannotated pins unannotated"
  write_power $work/$window.instances.tsv [sta::network_leaf_instances]

  # A register's clock part is its power with the clock pin toggling and every other pin still at its own
  # level. All levels are read before the first is set, since each change makes the next read propagate the
  # activity of the whole design again. The next window's activity file sets every pin again.
  set still {}
  foreach pin $data_pins {
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
  foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  write_power $work/$window.clock_part.tsv $registers
}
puts "POWER done"
