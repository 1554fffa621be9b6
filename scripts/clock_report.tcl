source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $stage_dir/$stage.odb
set clock_tree_built 1
read_sdc $func_sdc
source flow/wire_rc.tcl
set_thread_count $threads

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $stage_dir/${stage}_clocks.spef
  read_spef $stage_dir/${stage}_clocks.spef
} else {
  estimate_parasitics -placement
}

# Midway between early and late arrival of the rising edge.
proc latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc spread {values} {
  set total [tcl::mathop::+ {*}$values]
  return [list [expr {$total / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc is_register {pin} {
  set cell [get_cells -of_objects $pin]
  return [expr {![get_property $cell is_macro] && ![string match *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]}]
}

set output [open $stage_dir/${stage}_clocks.txt w]
proc say {text} {
  puts $text
  puts $::output $text
}

# PORT REGISTERS
# Sign-off holds the registers on port paths to within 2% of the period or 300 ps of their mean arrival,
# whichever is more. No port path here runs through a macro.
set port_cells {}
set inputs [get_ports {axi_a* axi_w* axi_bready axi_rready trigger timestamp* fe_i* fe_q* fe_valid}]
foreach path [find_timing_paths -from $inputs -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
set outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq}]
foreach path [find_timing_paths -to $outputs -group_path_count 10000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_cells [lsort -unique $port_cells]

say [format "%-8s %-6s %7s %9s %9s %9s %9s" clock corner pins mean_ns min_ns max_ns skew_ns]
foreach clock {clk axi_clk fe_clk} {
  set period [get_property [get_clocks $clock] period]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [regsub {/[^/]+$} [get_full_name $pin] {}]
    if {[lsearch -exact -sorted $port_cells $cell] >= 0} {
      lappend pins $pin
    }
  }
  foreach corner {slow fast} {
    set values [lmap pin $pins {set value [latency $pin $corner]; expr {$value eq "" ? [continue] : $value}}]
    if {![llength $values]} continue
    lassign [spread $values] mean least most
    set allowed [expr {max(0.02 * $period, 0.3)}]
    set worst [expr {max($most - $mean, $mean - $least)}]
    say [format "%-8s %-6s %7d %9.3f %9.3f %9.3f %9.3f  %s (%.3f from the mean, %.3f allowed)" $clock $corner \
      [llength $values] $mean $least $most [expr {$most - $least}] [expr {$worst <= $allowed ? "within" : "OVER"}] \
      $worst $allowed]
  }
}

# SRAM CLOCK PINS
# The tap is the mean latency of all clk registers less the latency at the SRAM's clock pin.
say ""
set registers [lmap pin [all_registers -clock clk -clock_pins] {expr {[is_register $pin] ? $pin : [continue]}}]
foreach corner {slow fast} {
  set means($corner) [lindex [spread [lmap pin $registers {latency $pin $corner}]] 0]
}
say [format "clk registers: %d, mean latency %.3f ns slow, %.3f ns fast" [llength $registers] $means(slow) $means(fast)]
say [format "%-36s %9s %9s %9s %9s  target %.2f to %.2f ns at the slow corner" sram slow_ns tap_slow fast_ns tap_fast \
  $macro_tap_least $macro_tap_most]
foreach pin [lsort [lmap pin [get_pins -hierarchical */A_CLK] {get_full_name $pin}]] {
  set slow [latency [get_pins $pin] slow]
  set fast [latency [get_pins $pin] fast]
  set tap [expr {$means(slow) - $slow}]
  say [format "%-36s %9.3f %9.3f %9.3f %9.3f  %s" [regsub {/A_CLK$} $pin {}] $slow $tap $fast \
    [expr {$means(fast) - $fast}] [expr {$tap >= $macro_tap_least && $tap <= $macro_tap_most ? "within" : "OUTSIDE"}]]
}
# CLOCK GATES
# Each gate's registers against the mean of all clk registers, so that a gated branch that the tree left early
# or late shows before hold repair pays for it.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[gated_registers [$pin getNet]]
        }
      }
    } elseif {![[$inst getMaster] isBlock] && ![string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}

say ""
say [format "%-40s %9s %9s %9s %9s %9s" gate registers mean_ns min_ns max_ns offset_ns]
set gates 0
set worst 0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set pins [gated_registers [[$inst findITerm GCLK] getNet]]
  set values [lmap pin $pins {set value [latency [get_pins $pin] slow]; expr {$value eq "" ? [continue] : $value}}]
  if {![llength $values]} {
    say [format "%-40s %9d  no register behind the gate" [$inst getName] 0]
    continue
  }
  lassign [spread $values] mean least most
  set offset [expr {$mean - $means(slow)}]
  set worst [expr {max($worst, abs($offset))}]
  incr gates
  say [format "%-40s %9d %9.3f %9.3f %9.3f %+9.3f" [$inst getName] [llength $values] $mean $least $most $offset]
}
say [format "clock gates: %d with registers, largest offset of a gated branch's mean %.3f ns at the slow corner" $gates $worst]
close $output
