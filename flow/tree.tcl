# MACRO CLOCK PINS
# The SRAM clock pins leave their nets before the tree is built, so that the tree balances the registers alone.
# They are tapped from near the root afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  dict lappend macro_pins [[$pin getNet] getName] $pin
  $pin disconnect
}

# TREES
clock_tree_synthesis -sink_clustering_size $tree_cluster
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set root [tree_root clk]
set root_location [location_of [driver_of $root]]
set tree_loads [load_pins $root]

# SRAM TAPS
# A clock gate that feeds SRAMs takes its clock from the root. Its SRAMs hang on the gate's own output through
# one buffer beside the gate and one before each SRAM. SRAMs on the ungated clock get the same two buffers from
# the root, the first one beside the root buffer.
set gated {}
dict for {net_name pins} $macro_pins {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  if {$net_name eq "clk"} {
    set source $root
    set place $root_location
  } elseif {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    lappend gated [list $gate [sinks_below $net]]
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $root
    set source $net
    set place [location_of $driver]
  } else {
    error "SRAM clock net $net_name is neither clk nor a clock gate's output"
  }
  foreach pin $pins {
    $pin connect $source
  }
  delay_before [lmap pin $pins {pin_name $pin}] $macro_group_buffer $place sram_clock
  foreach pin $pins {
    delay_before [list [pin_name $pin]] $macro_tap_buffer [location_of $pin] sram_clock
  }
}

# The registers behind the root, behind every clock gate of the RTL but those that feed SRAMs, which hang from
# the root on their own branches now.
set sram_gates [lmap entry $gated {lindex $entry 0}]
set registers [sinks_below [[$block findBTerm clk] getNet] $sram_gates]
set tree_loads [lmap pin $tree_loads {expr {$pin in [lmap gate $sram_gates {pin_name [$gate findITerm CLK]}] ? [continue] : $pin}}]

proc tap_of {pin reference} {
  return [expr {$reference - [latency [pin_name $pin]]}]
}

proc gated_pins {} {
  set pins {}
  foreach {gate below} [join $::gated] {
    foreach pin [dict get $::macro_pins [[[$gate findITerm GCLK] getNet] getName]] {
      lappend pins $pin
    }
  }
  return $pins
}

# REGISTER DELAY
# The registers behind the root move later until the SRAMs behind the clock gates are ahead by the target, and
# the gated registers follow them.
set target [expr {($macro_tap_least + $macro_tap_most) / 2}]
for {set step 0} {$step < 30} {incr step} {
  set reference [mean_latency $registers]
  set least [tcl::mathfunc::min {*}[lmap pin [gated_pins] {tap_of $pin $reference}]]
  if {$least >= $target - 0.03} break
  delay_before $tree_loads $balance_buffer $root_location tree_delay
}
puts [format "clk: %d registers behind the root, %d delay buffers, mean latency %.3f ns" \
  [llength $registers] $step $reference]

foreach entry $gated {
  lassign $entry gate below
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_loads [lmap pin [load_pins $gate_net] {expr {[string match sram_clock* $pin] ? [continue] : $pin}}]
  lassign [location_of [$gate findITerm GCLK]] gate_x gate_y
  for {set step 0} {$step < 30 && [mean_latency $below] < $reference - 0.05} {incr step} {
    delay_before $gate_loads $balance_buffer [list $gate_x $gate_y] gate_delay
    set gate_loads [load_pins $gate_net]
    set gate_loads [lmap pin $gate_loads {expr {[string match sram_clock* $pin] ? [continue] : $pin}}]
  }
  puts [format "%s: %d registers, %d delay buffers, mean latency %.3f ns" [$gate getName] [llength $below] $step \
    [mean_latency $below]]
}

# Where an SRAM is still near the most ahead, one more buffer goes before its pin. Routed wires took 0.1 to
# 0.15 ns off the SRAM branches against these estimates, so the bound keeps 0.15 ns in hand.
set all_registers $registers
foreach entry $gated {
  lappend all_registers {*}[lindex $entry 1]
}
set reference [mean_latency $all_registers]
puts [format "clk: %d registers in all, mean latency %.3f ns" [llength $all_registers] $reference]
dict for {net_name pins} $macro_pins {
  foreach pin $pins {
    for {set step 0} {$step < 6 && [tap_of $pin $reference] > $macro_tap_most - 0.15} {incr step} {
      delay_before [list [pin_name $pin]] $macro_tap_buffer [location_of $pin] sram_clock
    }
    puts [format "%s: %.3f ns ahead of the registers" [[$pin getInst] getName] [tap_of $pin $reference]]
  }
}

# OTHER CLOCKS
# axi_clk runs in step with clk, and in shift one clock drives all three clock pins, so the shallower axi_clk
# and fe_clk trees are delayed at their roots to meet clk's mean. Without this every crossing would need hold
# buffers, and shift would fail hold between the domains.
foreach clock {axi_clk fe_clk} {
  set clock_root [tree_root $clock]
  set clock_loads [load_pins $clock_root]
  set clock_registers [sinks_below [[$block findBTerm $clock] getNet]]
  set clock_location [location_of [driver_of $clock_root]]
  for {set step 0} {$step < 40 && [mean_latency $clock_registers] < $reference - 0.05} {incr step} {
    delay_before $clock_loads $balance_buffer $clock_location ${clock}_delay
  }
  puts [format "%s: %d delay buffers, mean latency %.3f ns" $clock $step [mean_latency $clock_registers]]
}

# SCAN PORT BUFFERS
# The scan chains were stitched to the bare scan_in ports and to the scan_mode gates at scan_out, so these ports
# get their buffers here, beside their pins. Setup repair takes out buffers that no late path needs, so these
# are marked dont_touch.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction index]} continue
  set driver [driver_of [$bterm getNet]]
  if {$direction eq "out" && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -net [string map {[ \\[ ] \\]} $port] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] + 2.0 * $dbu) / $dbu}]] \
    -buffer_name scan_${direction}_buffer_$index -net_name scan_${direction}_buffered_$index
  foreach iterm [[$bterm getNet] getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}

