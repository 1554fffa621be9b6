# A leaf cell far from the registers it drives moves to them. A register that moved away from the others of
# its leaf, some across a macro, gets a twin of the leaf cell beside it, so that no leaf wire grows longer
# than A's. Registers near each other share a twin. The twin hangs from the nearest tree net of the leaf's
# own depth, phase and clock gate that has room under the fanout of 8, so that its latency is the leaf's.
# Where no such net has room, a strong buffer beside the leaf cell drives them, so that the small leaf cell
# never drives the long wire. One such buffer placed by its registers left a 220 um wire round
# u_capture_ram3 on a sg13g2_buf_2 leaf, with a clock slew of 266 ps at the typical corner.
set tree_cells [clock_tree_cells $block]
set fed [dict create]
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

# The tree net of a depth, phase and domain, with room for one load more, whose driver is nearest a place and
# within twin_reach of it. A farther net's wire loaded its small driver so that one branch came 1.4 ns late.
# The SRAM taps' nets take no twin, since any load there brings an SRAM's clock closer to the registers'.
proc roomy_net {level x y} {
  set best ""
  set best_distance 1e9
  dict for {name entry} $::levels {
    if {$entry ne $level || [string match sram_clock* $name]} continue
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
    if {$distance <= $::twin_reach && $distance < $best_distance} {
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
      lassign [location_of $output] twin_x twin_y
      incr chained
    }
    if {$twin_master eq $master} {
      dict set fed [$source getName] 1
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

# A tree net that took a twin gets a driver of at least the tap buffer's strength for the added wire.
set resized 0
set strong [[ord::get_db] findMaster $macro_tap_buffer]
dict for {name -} $fed {
  set driver [[driver_of [$block findNet $name]] getInst]
  if {[regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> strength] && $strength < 8} {
    $driver swapMaster $strong
    incr resized
  }
}
puts "$resized drivers of tree nets with twins resized to $macro_tap_buffer"

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# SRAM TAPS
# Twins and repeaters make the registers later than in revision A, while each SRAM keeps its own two tap
# buffers, so the SRAMs' lead falls. Every register branch of clk, behind the root and behind each clock gate
# that feeds SRAMs, then gets one more delay buffer until the SRAM with the least lead is back at the target.
set root [tree_root clk]
set clock_nets [list [[$block findBTerm clk] getNet]]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  foreach iterm [[lindex $clock_nets $index] getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
set registers [sinks_below [[$block findBTerm clk] getNet]]
set sram_gates {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match *lgcp* [[$gate getMaster] getName]]} continue
    if {[llength [lsearch -all -glob [load_pins [[$gate findITerm GCLK] getNet]] sram_clock*]]} {
      lappend sram_gates $gate
    }
  }
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [pin_name [$inst findITerm A_CLK]]
  }
}
proc branch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match sram_clock* $name] || [lsearch -exact $::sram_gates [$iterm getInst]] >= 0} continue
    lappend loads [pin_name $iterm]
  }
  return $loads
}
# A step moves the registers about 0.15 ns, and routed leads came out up to 0.1 ns above these estimates, so no
# step is taken that would bring the most ahead SRAM past the target less that much.
for {set step 0} {$step < 10} {incr step} {
  set reference [mean_latency $registers]
  set leads [lmap pin $sram_pins {expr {$reference - [latency $pin]}}]
  set least [tcl::mathfunc::min {*}$leads]
  set most [tcl::mathfunc::max {*}$leads]
  puts [format "clk: mean register latency %.3f ns, SRAM leads %.3f to %.3f ns" $reference $least $most]
  if {$least >= $macro_tap_least || $most + 0.15 > $macro_tap_most - 0.1} break
  delay_before [branch_loads $root] $balance_buffer [location_of [driver_of $root]] tap_delay
  foreach gate $sram_gates {
    set gate_output [$gate findITerm GCLK]
    delay_before [branch_loads [$gate_output getNet]] $balance_buffer [location_of $gate_output] tap_delay
  }
}
puts "clk: $step delay buffers ahead of every register branch for the SRAM taps"
