# DESIGN AND FILES
set design gnss_engine
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
set build_root [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set stage_dir $build_root/$design/$revision
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build_root/$design/synth/$design.v"}]
set func_sdc constraints/$design.func.sdc
file mkdir $stage_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
# LIBERTY
# The cells are timed with the kit's Liberty, revision 0.1.4, which synthesis maps to, sign-off reads and a chip
# that takes the block will use. Its tables read up to 0.3 ns slower than the flow platform's revision 0.1.3 with
# the same cells. A chip may still time the block with the older files, so from the clock tree on every repair
# also loads them as two more corners, and the final layout is timed with both. The SRAM views are the kit's in
# both cases, and give their output pins' capacitance limit in the library's unit.
set cell_liberty_dirs [dict create kit $kit/sg13g2_stdcell/lib platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib]

proc corner_libs {corner {cells kit}} {
  set libs [list [dict get $::cell_liberty_dirs $cells]/sg13g2_stdcell_$corner.lib]
  set memory_corner [string map {m40C m55C} $corner]
  foreach memory $::memories {
    lappend libs $::kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
  return $libs
}

# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set slow_libs [corner_libs slow_1p08V_125C]
set typ_libs [corner_libs typ_1p20V_25C]
set fast_libs [corner_libs fast_1p32V_m40C]
set platform_slow_libs [corner_libs slow_1p08V_125C platform]
set platform_typ_libs [corner_libs typ_1p20V_25C platform]
set platform_fast_libs [corner_libs fast_1p32V_m40C platform]
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Capacitance fitted to the extraction rules by the kit's flow platform, read by flow/wire_rc.tcl.
set wire_rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# FLOORPLAN
# The die is a 1.6:1 box less a south-west notch of 40% of its width and 45% of its height, and die_width is
# its only free figure. The trial box was 2,420 um wide, from 1.3 times the synthesized cell area. Routed in
# it, the cells took 0.706 mm2, 45.9% of the rows, so the outline is frozen at the width that brings them to
# 50% with the same macros, keep-outs and margins. The macro stage prints a forecast for a later synthesis.
set die_width 2368.6
set aspect 1.6
set notch_width_share 0.40
set notch_height_share 0.45
set site_width 0.48
set row_height 3.78
set core_margin_x 7.68                    ;# 16 sites, die edge to core
set core_margin_y 7.56                    ;# two rows, die edge to core

# MACROS
set macro_halo 5.0                        ;# keep-out around every macro, rows are cut to it
set least_row 20.0                        ;# shorter row pieces beside macros are dropped
set pin_channel 80.0                      ;# least channel that a macro's pin edge faces
set abut_gap 10.0                         ;# between macro edges without pins
set edge_gap 10.0                         ;# pinless macro edge to core edge
set arm_gap 5.0                           ;# pinless edges in the west arm, the keep-out alone

# Under the north edge no macro stands, so that revision B gives up its strip (15 rows, 56.70 um) with no macro
# move. The band was 110 um. With the solver's multiplier fenced at u_satellite_ram's pin edge (release 2.0),
# the solver channel under u_capture_ram3 held 153 um of rows, and global routing ran one to three gcell edges
# over the derated capacity there in most placements, so the band gives 25.5 um to the channel, where the
# macro's place on the row grid stays under the band. Revision B keeps seven rows over u_capture_ram3, whose
# pins face down.
set north_band 84.5
set strip_rows 15                         ;# rows that revision B gives up along the north edge
set butterfly_channel 250.0               ;# between the two rows of the FFT cluster

# PINS
set north_ports {clk rst_n axi_clk axi_aresetn axi_awaddr axi_awprot axi_awvalid axi_awready axi_wdata axi_wstrb
  axi_wvalid axi_wready axi_bresp axi_bvalid axi_bready axi_araddr axi_arprot axi_arvalid axi_arready axi_rdata
  axi_rresp axi_rvalid axi_rready}
set east_ports {trigger timestamp irq}
set notch_ports {fe_clk fe_rst_n fe_valid fe_i fe_q}
set south_ports {scan_en scan_mode scan_in scan_out}
set horizontal_pin_layer Metal3           ;# east edge and the notch's east edge
set vertical_pin_layer Metal4             ;# north and south edges and the notch's top edge
set north_pin_pitch 4.8
set east_pin_pitch 2.52
set south_pin_pitch 4.8
set south_pin_start 25.92                  ;# from the notch's east edge to the first scan pin
set east_pin_start 39.64                   ;# from u_satellite_ram's top edge to the first east pin
set notch_pin_pitch 4.8

# POWER GRID
set rail_width 0.44
set m5_strap_width 2.0
set m5_strap_pitch 30.24                  ;# eight rows
set m5_strap_offset [expr {4.5 * $row_height}]
set sram_strap_pitch 15.12                ;# four rows, over the macros only
set tm1_strap_width 4.0
set tm1_strap_pitch 75.6
set stack_keepout 80.0                    ;# no rail via stacks this far either side of a macro side, past its halo
set column_channel 200.0                  ;# a gap between macros up to this high is a channel, with no stacks over it

# PLACEMENT
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set place_density 0.60
set place_density_b 0.75                  ;# a tight spread keeps the upper leg's cells out of the held rows
set leg_channel_density 30                ;# percent, in the FFT leg's west channel during global placement
set fence_density 0.70                    ;# sizes the multiplier fence in the solver channel
set mouth_density 20                      ;# percent, in the solver channel's west mouth during global placement
set ram_corner_density 20                 ;# percent, east of u_capture_ram2's north-east corner
set ram_corner_size 60.0                  ;# um, the square held there
set band_mouth_density 20                 ;# percent, at the west end of the north band over u_capture_ram3
set band_mouth_size 60.0                  ;# um, held either side of that macro's west edge
# The tree, the full setup repair after it and the hold buffers add routes that placement cannot see. A global
# route of a placed design left 14 gcell edges over the derated capacity and the route stage's 173, so placement
# aims its routability below the routes' full capacity.
set routability_target 0.85
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh*
  sg13g2_fill* sg13g2_decap* sg13g2_antennanp sg13g2_sdfbbp_1}

# RESET TREES
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# leaves, the level above, the rest and the root
set reset_spans {150.0 400.0}              ;# most width plus height of a buffer's loads, leaves and the level above
set reset_ports {u_core_reset rst_n u_axi_reset axi_aresetn u_fe_reset fe_rst_n}
set reset_segment 400.0                    ;# longest wire from a trunk buffer to a load, repeaters past that

# SPARE CELLS
# Spare modules within spare_reach of every logic register, placed to spare_cover so that legalization and
# revision B's moved upper leg stay in reach, and a new register's worth of flops in each unit's region. At a
# cover of 140 um the farthest register lay 156 um from a spare flop. At a cover of 120 um the 77 modules and
# 23 banks took 19,200 um2, and revision B's rows came out 55.9% full.
set spare_gates {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1
  sg13g2_mux2_1 sg13g2_buf_2}
set spare_flop sg13g2_sdfrbpq_1
set spare_reach 150.0
set spare_cover 130.0
set spare_step 50.0                       ;# grid of candidate places
set spare_clearance 10.0                  ;# from macro keep-outs and core edges
set spare_row_width 30.0                  ;# a module's cells are set in rows this wide
set spare_bin 100.0
set spare_unit_share 0.15                 ;# of a bin's registers, for the bin to count in a unit's region
set spare_bank_share 0.30                 ;# of a bin's registers, for a flop bank to count for a unit there
set spare_register_bits 32
set spare_bank 4                          ;# flops in each added bank

# SCAN
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains 8
set scan_stitch [expr {![info exists ::env(SCAN_STITCH)] || $::env(SCAN_STITCH)}]
set lockup_latch sg13g2_dllrq_1

# CLOCK TREE
set tree_cluster 8                        ;# the libraries' fanout limit
set leaf_reach 60.0                       ;# revision B: a register this far from the others of its leaf gets a twin
set twin_reach 120.0                      ;# revision B: most distance from a twin to the tree net that drives it
set macro_tap_least 0.75                  ;# SRAM clock pins ahead of the register leaves, slow corner
set macro_tap_most 1.0
set tap_guard 0.05                        ;# routed: an SRAM this close to the most gets one more tap buffer
set tap_step 0.1                          ;# what one tap buffer takes off an SRAM's lead
set macro_group_buffer sg13g2_buf_16
set macro_tap_buffer sg13g2_buf_8
set balance_buffer sg13g2_buf_4
# Revision B may change buffers and cell sizes alone, so its repair neither rebuilds logic nor swaps pins.
set repair_limits [expr {$revision eq "A" ? {} : {-skip_pin_swap -skip_gate_cloning -skip_remap}}]
# After the tree, setup repair may resize and rebuffer the whole design. That rebuffering also takes out many of
# placement's buffers, and it shortens wires under the north edge: held to the cells of failing paths (-few_cells)
# there, revision A's global routing rose from 2 to 18 edges over capacity and revision B kept more cells.
# From global routing on only the cells of failing paths change, since the sizes are those that the tree stage chose.
set setup_margin 0.05
# The flow's hold slack equals sign-off's within 0.001 ns at every mode and corner, so 0.04 ns is kept in hand.
# At 0.1 ns hold repair added 2,206 buffers to revision A and 2,751 to B, and B's rows came out 56.3% full.
set hold_margin 0.04

# ROUTING
# Capacity held back per layer in global routing. Metal2 carries the cells' pin access, so it gives up most.
# At 0.35 on Metal2 and 0.3 on Metal3 single tracks were left over where the detector crosses the FFT cluster's
# north row and in the solver channel, while detailed routing still found room there.
set layer_adjustments {Metal2 0.30 Metal3 0.25 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set tie_span 120.0                         ;# most width plus height of the register pins that share a tie cell
set tie_span_macro 40.0                   ;# and of an SRAM's pins, four to eight neighbours
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# DECOUPLING
# Capacitance of each decap cell at 1.2 V, from an AC run of the kit's transistor netlist (scripts/decap_capacitance.cir).
# The cells go in before detailed routing, which then keeps Metal1 clear of them.
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target 5000.0                   ;# pF, more than the gaps hold, so every gap that fits one is filled

# STAGE DATABASES
proc stage_file {number name {suffix odb}} {
  return $::stage_dir/${number}_${name}.$suffix
}

proc load_stage {number name} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db [stage_file $number $name]
  read_sdc $::func_sdc
  source flow/wire_rc.tcl
  set_thread_count $::threads
}

# From the clock tree on, every stage is timed at the slow and the fast corner of both cell libraries, with the
# tree propagated.
set repair_corners {slow fast platform_slow platform_fast}

proc load_corners {number name {tree_built 1} {sdc ""}} {
  define_corners {*}$::repair_corners
  foreach corner $::repair_corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [stage_file $number $name]
  set ::clock_tree_built $tree_built
  read_sdc [expr {$sdc eq "" ? $::func_sdc : $sdc}]
  source flow/wire_rc.tcl
  set_thread_count $::threads
}

# EXTRACTION
# The kit's extraction rules are nominal. Each corner reads a copy of the parasitics with its capacitance scaled
# by the spread of the kit's other rule sets, as the sign-off extraction does.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc read_corner_parasitics {spef corners {prefix ""}} {
  if {$prefix eq ""} {
    set prefix [file rootname $spef]
  }
  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach corner $corners {
    set scale [dict get $::corner_capacitance [lindex [split [string map {platform_ {}} $corner] _] 0]]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit in $spef"
    }
    set copy ${prefix}_$corner.spef
    set handle [open $copy w]
    puts -nonewline $handle $scaled
    close $handle
    if {[llength $corners] > 1} {
      read_spef -corner $corner $copy
    } else {
      read_spef $copy
    }
  }
}

# The routed wires are extracted by OpenROAD from a DEF, as sign-off extracts them. The router's own extractor
# read 2.2% more capacitance with the same rules (7% on the median net), which put the flow's setup slack up
# to 0.12 ns below sign-off's.
proc extract_wires {spef} {
  set def [file rootname $spef]_extract.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec openroad -no_splash -threads $::threads -exit flow/extract.tcl > [file rootname $spef]_extract.log 2>@1} error]} {
    error "extraction of $def failed, see [file rootname $spef]_extract.log: $error"
  }
  file delete $def
}

proc extract_corners {spef} {
  extract_wires $spef
  read_corner_parasitics $spef $::repair_corners
}

# The buffers, inverters and clock gates of the clock trees, from the clock ports down.
proc clock_tree_cells {block} {
  set nets [lmap port {clk axi_clk fe_clk} {[$block findBTerm $port] getNet}]
  set cells {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

proc save_stage {number name} {
  write_db [stage_file $number $name]
  write_def [stage_file $number $name def]
}
