set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc scan_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net behind the buffer that the port stage put on an input port.
proc buffered_input {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# The port that a flop's clock comes from, through buffers, inverters and clock gates.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return unknown
    }
  }
  return unknown
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ORDER
# Flops are grouped by clock and, within a clock, ordered in bands across the die, west to east and back, so
# consecutive flops lie close together. Cut into equal pieces, the order crosses a clock only where one group
# ends and the next begins.
set band [expr {50 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list [clock_domain $inst] $row $along [$inst getName] $inst]
}
set flops [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan flops for $scan_chains chains"
}

# CHAINS
set scan_mode_net [buffered_input scan_mode]
set high_master [scan_master sg13g2_tiehi]
set latch_master [scan_master $lockup_latch]
set gate_master [scan_master sg13g2_and2_1]
set start 0
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain never ends on a synchronizer's first stage, so such a flop trades places with the one before it.
  for {set last [expr {$length - 1}]} {$last > 0 && [regexp {\.stage1\M} [lindex $members $last 3]]} {incr last -1} {
    set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
  }

  set previous_net [buffered_input "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_inst NULL
  foreach member $members {
    lassign $member domain - - name inst
    if {$previous_inst ne "NULL" && $domain ne $previous_domain} {
      # A lockup latch, open while the launching clock is low, holds the shifted bit for half a cycle where
      # the chain passes to another clock.
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      place_beside $latch $previous_inst
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $high_master "scan_lockup_${chain}_${latches}_tie"]
      place_beside $tie $previous_inst
      set high [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $previous_net
      incr latches
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [output_net $inst]
    set previous_domain $domain
    set previous_inst $inst
  }

  # The scan output is the chain's last bit gated by scan_mode, in place of the tie that held it low.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set port_net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $port_net]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    $driver disconnect
    odb::dbInst_destroy $tie
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  place_beside $gate $previous_inst
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm X] connect $port_net
  puts "scan chain $chain: $length flops"
}
puts "scan chains: $scan_chains chains of $total flops, $latches lockup latches"
