set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kind $::env(VIEW_KIND)
set out $::env(VIEW_OUT)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

if {$kind in {lib early sdc}} {
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }
}
# earliest models of the level below, as the minimum
if {[info exists ::env(VIEW_MIN_LIBS)]} {
  foreach library $::env(VIEW_MIN_LIBS) {
    read_liberty -min $library
  }
}
read_db $::env(VIEW_DB)

# the abstract obstructs every layer over the whole outline, so the keep-out square in the northeast corner,
# a fifth of the die height rounded up to the 5 nm grid, is cut out of each obstruction for the chip's monitor
proc cut_keepout {lef} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set side [expr {int(ceil(([$die yMax] - [$die yMin]) / 25.0)) * 5}]
  set left [expr {([$die xMax] - $side) / double($dbu)}]
  set bottom [expr {([$die yMax] - $side) / double($dbu)}]
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set result {}
  set obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    if {!$obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend result $line
      continue
    }
    if {$x1 <= $left || $y1 <= $bottom} {
      lappend result $line
      continue
    }
    if {$y0 < $bottom} {
      lappend result [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $bottom]
    }
    if {$x0 < $left} {
      lappend result [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 [expr {max($y0, $bottom)}] $left $y1]
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $result \n]
  close $file
  utl::info FLW 92 [format "keep-out %.3f %.3f and up cut out of the obstructions" $left $bottom]
}

switch $kind {
  lef {
    write_abstract_lef -bloat_occupied_layers $out
    if {[info exists ::env(VIEW_KEEPOUT)]} {
      cut_keepout $out
    }
  }
  netlist {
    write_verilog -remove_cells $fill_cells $out
  }
  def {
    write_def $out
  }
  spef {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out
  }
  lib -
  early {
    # the model carries the tree's insertion delay in its arcs, and the source latency belongs to the level above
    source $platform/setRC.tcl
    source flow/common/timing_model.tcl
    set ::clock_tree_built 1
    read_sdc_without_budgets $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    if {$kind eq "lib"} {
      write_derated_model $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_NAME) $out
    } else {
      source flow/common/early_model.tcl
      write_early_model $::env(VIEW_NAME)_$::env(VIEW_CORNER)_min $::env(VIEW_MODEL) $out
    }
  }
  sdc {
    # the port budgets follow the routed tree's arrivals, so the constraints are written out resolved
    source $platform/setRC.tcl
    set ::clock_tree_built 1
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out
  }
  default {
    utl::error FLW 90 "unknown view $kind"
  }
}
