source flow/salmon_part/setup.tcl
source flow/common/trunk_route.tcl
load_stage $build/3_place.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]
set group [$block findGroup delay_lines]
set band_top [[lindex [[$block findRegion delay_lines] getBoundaries] 0] yMax]

# new cells inside the delay-line band join its fence, so that legalization leaves them there
proc join_band {} {
  global block group band_top
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] <= $band_top} {
      $group addInst $inst
    }
  }
}

# trunks on Metal4 and Metal5 at twice the minimum width and spacing; the port's net has a rule of its own
# because its pin lies among the north edge's signal pins and it is routed with them
create_ndr -name clock_trunk -width {Metal4:Metal5 0.4} -spacing {Metal4:Metal5 0.42}
create_ndr -name clock_port -width {Metal4:Metal5 0.4} -spacing {Metal4:Metal5 0.42}
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal4-$top_signal_layer

# the SRAMs leave the tree builder, which would give them a macro tree of their own
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm A_CLK] disconnect
    lappend srams $inst
  }
}

# the kit's fanout limit of 8 binds the leaves too
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
report_cts

# read-data registers of an SRAM, behind at most two buffers
proc read_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {$depth > 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[read_registers [[$inst findITerm X] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# each SRAM joins the leaf of its read-data registers with room for one more sink that lies nearest its clock pin
foreach inst $srams {
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] -> pin_x pin_y
  set best ""
  set best_distance 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach register [read_registers [$iterm getNet] 2] {
      set leaf [[$register findITerm CLK] getNet]
      set sinks [$leaf getITerms]
      if {[llength $sinks] > 8} {
        continue
      }
      set registers_only 1
      foreach sink $sinks {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] ne "CLK"} {
          set registers_only 0
        }
      }
      foreach sink $sinks {
        if {[$sink isOutputSignal]} {
          lassign [$sink getAvgXY] -> x y
        }
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$registers_only && ($best eq "" || $distance < $best_distance)} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 50 "no leaf of the read-data registers of [$inst getName] has room for its clock pin"
  }
  $clock_pin connect $best
  utl::info FLW 51 [format "%s clocked from %s, %.1f um from its driver" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# A buffer beside the port's pin drives the tree, so that the port's net stays short. The pin stands alone on
# Metal4, and the port's net and the trunks from the buffer on are routed alone on Metal4 and Metal5.
set port_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net core_clk -buffer_cell sg13g2_buf_8 -buffer_name port_clock_buffer \
  -location [list [expr {[$port_pin xMin] / double($dbu)}] [expr {[$port_pin yMin] / double($dbu) - 8.0}]]

# clock nets, from the port through buffers and clock gates
proc clock_nets {} {
  set found {}
  set front [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# nets that drive only buffers and clock gates are trunks, the rest are leaves
set trunks 0
set leaves 0
foreach net [clock_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && [$master getName] ne "sg13g2_slgcp_1"))} {
      set leaf 1
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    assign_ndr -ndr [expr {[llength [$net getBTerms]] > 0 ? "clock_port" : "clock_trunk"}] -net [$net getName]
    incr trunks
  }
}
utl::info FLW 52 "$trunks trunk nets on the double rule, $leaves leaf nets"

pad_clock_cells $clock_padding
join_band
detailed_placement
pad_clock_cells 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  lassign [$iterm getAvgXY] -> buffer_x buffer_y
}
utl::info FLW 55 [format "port buffer %.1f um from the core_clk pin" \
  [expr {(abs($buffer_x - [$port_pin xMin]) + abs($buffer_y - [$port_pin yMin])) / double($dbu)}]]

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# the tree builder moves clock gates to their registers, which leaves long enable wires
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.05 -verbose
join_band
detailed_placement
optimize_mirroring
check_placement
check_constrained
write_db $build/4_cts.odb

# reports at both corners
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
utl::info FLW 53 "$cells cells"
foreach corner {slow fast} {
  utl::info FLW 54 [format "%s corner: setup %.3f ns, hold %.3f ns, setup tns %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -max]]
}
report_clock_skew -setup > $reports/4_cts_skew.txt
report_clock_skew -hold >> $reports/4_cts_skew.txt
report_clock_latency > $reports/4_cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.txt
