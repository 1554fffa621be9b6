source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set cells [expr {[info exists ::env(CELL_LIBERTY)] ? $::env(CELL_LIBERTY) : "kit"}]
set prefix [expr {$cells eq "kit" ? "" : "${cells}_"}]
set folder $stage_dir/[expr {$cells eq "kit" ? "corners" : "corners_$cells"}]

# One corner and one mode in each session, as sign-off times them.
foreach lib [set ${prefix}${corner}_libs] {
  read_liberty $lib
}
read_db $stage_dir/final.odb
set_thread_count $threads
file mkdir $folder
read_corner_parasitics $stage_dir/final.spef $corner $folder/$mode
set clock_tree_built 1

# OUTPUT DELAYS FROM A REFERENCE PIN
# Sign-off's timer takes the reference pin's clock arrival on the side of the data path, late for setup and early
# for hold, with no reconvergence credit. The router's timer takes it as a capturing clock, early for setup and late
# for hold, and read every output up to 0.27 ns worse than sign-off. Such delays are held back while the constraints
# are read, and then set against their clock alone, less the pin's arrival on the side that each one checks.
set referenced_outputs {}
rename set_output_delay set_output_delay_as_given
proc set_output_delay {args} {
  if {"-reference_pin" ni $args} {
    return [uplevel 1 [list set_output_delay_as_given {*}$args]]
  }
  lappend ::referenced_outputs $args
}
read_sdc constraints/$design.$mode.sdc
rename set_output_delay {}
rename set_output_delay_as_given set_output_delay

foreach call $referenced_outputs {
  set clock {}
  set pin {}
  set options {}
  set sides {}
  set values {}
  for {set index 0} {$index < [llength $call]} {incr index} {
    set word [lindex $call $index]
    switch -- $word {
      -clock { set clock [get_clocks [lindex $call [incr index]]] }
      -reference_pin { set pin [lindex $call [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall - -add_delay { lappend options $word }
      -source_latency_included - -network_latency_included {}
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          error "output delay from a reference pin with $word: $call"
        }
        lappend values $word
      }
    }
  }
  lassign $values delay ports
  if {$clock eq {} || $pin eq {} || [llength $values] != 2} {
    error "cannot restate the output delay $call"
  }

  # Clock arrival at the pin
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no arrival of $name at [get_full_name $pin]: $text"
  }
  set arrival [dict create min [expr {$early - $rise}] max [expr {$late - $rise}]]

  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    set_output_delay {*}$options -clock $clock -$side [expr {$delay - [dict get $arrival $side]}] $ports
  }
}

set report [open $folder/${mode}_$corner.txt w]
foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  puts $report "$mode $corner [string trim $text]"
}
close $report

# WORST PATHS
set paths [open $folder/${mode}_${corner}_paths.txt w]
foreach side {max min} {
  with_output_to_variable text {report_checks -path_delay $side -digits 3 -fields {fanout cap slew}}
  puts $paths $text
}
close $paths
