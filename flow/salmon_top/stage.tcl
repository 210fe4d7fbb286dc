source $::env(TOP_FLOW)/setup.tcl

# repair and reports see the slow and the fast corner together
proc read_corners {} {
  global platform sram_dir srams cell_corners sram_corners
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach sram $srams {
      read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
    }
    read_liberty -corner $corner $::env(TOP_PART_VIEWS)/salmon_part_$corner.lib
  }
}

# insertion delay that the partition view gives from its clock pin to its flops
proc part_insertion {corner} {
  set view [open $::env(TOP_PART_VIEWS)/salmon_part_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.eE]+)"\)} $text -> delay]} {
    return 0.0
  }
  return $delay
}

# clock arrival midway between early and late, in ns
proc clock_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk $corner]} {
    return ""
  }
  return [expr {[dict get $times core_clk $corner] * 1e9}]
}

proc report_stage {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set fill 0
  set decaps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match sg13g2_decap_* [$master getName]]} {
      incr decaps
      continue
    }
    if {[$master isFiller]} {
      incr fill
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  utl::info FLW 40 [format "%s: %d cells, %.0f um2, %d decap cells, %d fill cells" $name $cells $area $decaps $fill]

  # the functional mode, as sign-off sees it
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach corner {slow fast} {
    set setup [sta::worst_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    utl::info FLW 41 [format "%s: func %s setup %.3f ns, hold %.3f ns" $name $corner $setup $hold]
  }
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -fields {slew cap fanout}
  unset_case_analysis [get_ports {scan_en test_mode}]

  # shift paths need their hold in the flow's free mode too
  foreach corner {slow fast} {
    set hold [sta::worst_slack -scene $corner -min]
    utl::info FLW 42 [format "%s: free %s hold %.3f ns" $name $corner $hold]
  }

  # spread of the top's own registers, and the partitions' flops through the view's insertion delay
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner {slow fast} {
    foreach clock {core_clk reg_clk} {
      set times {}
      dict for {pin corners} [dict get $latencies $clock] {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
      set times [lsort -real $times]
      utl::info FLW 48 [format "%s: %s %s registers %d, latency %.3f to %.3f ns, mean %.3f ns" $name $corner $clock \
        [llength $times] [lindex $times 0] [lindex $times end] [mean_clock_arrival $clock $corner]]
    }
    set mean [mean_clock_arrival core_clk $corner]
    set insertion [part_insertion $corner]
    for {set p 0} {$p < 4} {incr p} {
      set pin [clock_arrival [get_pins u_part$p/core_clk] $corner]
      utl::info FLW 43 [format "%s: %s u_part%d pin %.3f + view %.3f = %.3f ns against top flops %.3f ns, offset %+.3f ns" \
        $name $corner $p $pin $insertion [expr {$pin + $insertion}] $mean [expr {$pin + $insertion - $mean}]]
    }
    foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
      set sram [get_full_name $sram]
      set registers {}
      foreach register [get_cells -of_objects [get_fanout -from [get_pins $sram/A_DOUT*] -endpoints_only -flat]] {
        set clock [get_pins -of_objects $register -filter "direction == input && is_clock"]
        if {[llength $clock] == 1} {
          lappend registers [clock_arrival $clock $corner]
        }
      }
      utl::info FLW 44 [format "%s: %s %s clock %.3f ns, its %d read registers %.3f to %.3f ns" $name $corner $sram \
        [clock_arrival [get_pins $sram/A_CLK] $corner] [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# wire of the clock nets above the leaves, layer by layer
proc report_clock_layers {routes} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  report_wire_length -net [get_nets $names] $routes -verbose
}
