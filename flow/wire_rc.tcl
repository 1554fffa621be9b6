# LAYER AND VIA RESISTANCE
# Sheet and cut resistances come from the technology LEF itself, since the stage databases carry whatever an
# earlier session set. Each routing layer is taken at its default width.
proc technology_rc {lef_file} {
  set handle [open $lef_file]
  set values {}
  set layer {}
  while {[gets $handle line] >= 0} {
    regsub {#.*} $line {} line
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set kind {}; set width {} }
      TYPE { set kind [lindex $words 1] }
      WIDTH { if {[llength $words] == 3} { set width [lindex $words 1] } }
      RESISTANCE {
        if {$layer eq {}} continue
        if {$kind eq "CUT"} {
          dict set values $layer [list cut [lindex $words 1]]
        } elseif {$kind eq "ROUTING" && [lindex $words 1] eq "RPERSQ" && $width ne {}} {
          dict set values $layer [list routing [expr {[lindex $words 2] / $width}]]
        }
      }
      END { if {[lindex $words 1] eq $layer} { set layer {} } }
    }
  }
  close $handle
  return $values
}

# Capacitance per micron stays at the values that the kit's flow platform fitted against its extraction rules.
# The LEF gives plate and edge capacitance without the coupling to neighbours, about half of what extraction
# finds on this layout.
proc fitted_capacitance {script} {
  set handle [open $script]
  set text [read $handle]
  close $handle
  set values {}
  foreach {- layer farads} [regexp -all -inline -line {^\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+(\S+)} $text] {
    dict set values $layer $farads
  }
  if {![dict size $values]} {
    error "no layer capacitance in $script"
  }
  return $values
}
set capacitance [fitted_capacitance $::wire_rc_script]

foreach {layer entry} [technology_rc $::tech_lef] {
  lassign $entry kind ohms
  if {$kind eq "cut"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  } elseif {[dict exists $capacitance $layer]} {
    set_layer_rc -layer $layer -resistance [expr {$ohms / 1000.0}] -capacitance [dict get $capacitance $layer]
  }
}

# PLACEMENT ESTIMATES
# Before routing, signal wires are taken as Metal3 and clock wires as Metal4.
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
