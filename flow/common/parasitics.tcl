# The flow's extraction made to read as sign-off's does.
#
# The platform's setRC.tcl gives every via a tenth of the technology LEF's resistance (Via1 to Via4 2 ohm
# against the LEF's 20, TopVia1 0.4 against 4, TopVia2 0.22 against 2.2), and the database keeps those values,
# so the flow's extraction read routed nets faster than sign-off's, which extracts with the LEF's values. On
# run 12's top layout the flow read the path from u_packer.g_queue[3].u_queue.count[1] into rpt_data[54] at
# +0.234 ns and sign-off at -0.163 ns. Called after setRC.tcl, this puts the LEF's resistance back on each cut
# layer, for the resizer's estimates and for extraction alike.
proc restore_via_resistance {lef} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  set restored 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      [$tech findLayer $layer] setResistance $ohms
      if {abs([[$tech findLayer $layer] getResistance] - $ohms) > 1e-6} {
        utl::error FLW 97 "via resistance of $layer not set to $ohms ohm"
      }
      incr restored
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  if {$restored == 0} {
    utl::error FLW 98 "no cut layer resistance found in $lef"
  }
  utl::info FLW 96 "$restored cut layers given the technology LEF's resistance"
}

# Sign-off extracts once and times the slow corner with every capacitance 1.12 times the extracted one and the
# fast corner with 0.88 times (the C_UNIT of its SPEF, maximum and minimum RC), resistance as extracted. With
# the LEF's via resistance the flow's extraction of run 12's top equals sign-off's line for line but for that
# unit, and the flow's STA with sign-off's SPEF gives sign-off's slack to the picosecond (-0.2338 ns on the
# path into u_packer.rpt_data[54] of a trial); with its own SPEF read at both corners unscaled it gave +0.140
# ns on the same layout. So each corner reads a copy with the corner's unit.
proc read_corner_spef {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set scaled $text
    if {[regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $unit PF\n" scaled] != 1} {
      utl::error FLW 99 "$spef has no capacitance unit of 1 PF to scale"
    }
    set copy [file rootname $spef]_$corner.spef
    set file [open $copy w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $copy
  }
}
