source flow/settings.tcl
load_stage 3 pins

set block [ord::get_db_block]
set db [ord::get_db]

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net on the port scan_en"
}

# SWAP
# Each flop becomes its scan twin under the same name and nets. Until the chains are stitched, a flop's scan
# input reads its own output, so shift holds every flop and no net is added.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $scan_twins $cell]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && ![string match sg13g2_sdf* $cell] && $cell ne "sg13g2_slgcp_1"} {
      puts "kept without a twin: [$inst getName] ($cell)"
      incr kept
    }
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [master_of [dict get $scan_twins $cell]] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [[$inst findITerm Q_N] getNet]
  }
  [$twin findITerm SCD] connect $output
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan flops: $swapped swapped, $kept left without a twin"
if {$kept} {
  error "$kept flops have no scan twin"
}

save_stage 4 scan_swap
