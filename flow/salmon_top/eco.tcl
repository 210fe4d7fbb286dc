source $::env(TOP_FLOW)/stage.tcl
source flow/common/repair_limits.tcl
source flow/common/trunk_guides.tcl
source $::env(TOP_FLOW)/trunk_rule.tcl
source flow/common/trunk_route.tcl
source $::env(TOP_FLOW)/guide_pieces.tcl
source flow/common/decap.tcl
read_corners
read_db $::env(TOP_BUILD)/10_final.odb
source $platform/setRC.tcl
source flow/common/parasitics.tcl
restore_via_resistance $platform/lef/sg13g2_tech.lef
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_corner_spef $::env(TOP_BUILD)/10_final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_stage "before eco"

# plain fill out and every cell locked, so that only new and resized cells move
proc open_changes {} {
  remove_plain_fill
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  return $before
}

# Sign-off holds every register clock pin to 150 ps of slew at the typical corner, and this stage times the
# slow and fast corners only. A buffer's output slew is 1.54 times as long at the slow corner as at the
# typical one (sg13g2_buf_8, 0.162 against 0.105 ns into 0.19 pF), a wire's degradation only about 1.12
# times (the slow corner's capacitance), so 0.16 ns at the slow corner stands for at most 143 ps at the
# typical one. A leaf with a clock pin above it gets a buf_8 at the centroid of those pins when they lie more
# than 100 um from its driver, and otherwise its driver one size up.
set clock_slew_slow 0.16
proc clock_pins_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      lappend over $pin
    }
  }
  return $over
}

proc mend_clock_slew {limit prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach pin [clock_pins_over $limit] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set resized 0
  set inserted 0
  dict for {name pins} $leaves {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::warn FLW 95 "$name: [llength $pins] clock pins over [format %.0f [expr {$limit * 1e3}]] ps, no cell drives it"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set driver_box [[sta::sta_to_db_inst $cell] getBBox]
    set far 0
    foreach pin $pins {
      set box [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]] getBBox]
      if {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin]) > 100 * $dbu} {
        set far 1
      }
    }
    set larger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
      sg13g2_buf_8 sg13g2_buf_16]
    set ruled [expr {[[sta::sta_to_db_net [get_nets $name]] getNonDefaultRule] ne "NULL"}]
    if {($ruled || !$far) && [dict exists $larger $master]} {
      replace_cell $cell [dict get $larger $master]
      utl::info FLW 93 "$name: [llength $pins] clock pins over [format %.0f [expr {$limit * 1e3}]] ps, [get_full_name $cell] $master to [dict get $larger $master]"
      incr resized
      continue
    }
    if {$ruled} {
      utl::warn FLW 95 "$name: [llength $pins] clock pins over [format %.0f [expr {$limit * 1e3}]] ps on a trunk or edge net whose driver $master is the largest"
      continue
    }
    set sx 0
    set sy 0
    foreach pin $pins {
      set box [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]] getBBox]
      incr sx [$box xMin]
      incr sy [$box yMin]
    }
    set n [llength $pins]
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name ${prefix}_$inserted \
      -location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]]
    utl::info FLW 93 "$name: $n clock pins over [format %.0f [expr {$limit * 1e3}]] ps, a buf_8 at their centroid"
    incr inserted
  }
  return [expr {$resized + $inserted}]
}

# the finishing stage's repairs add wire buffers on the resizer's estimates, and some of them drive long
# wires into SRAM inputs (0.93 ns against 0.6 extracted); every pin within 20% of a limit on these extracted
# wires gets a buffer beside its driver, and nothing else is repaired, so the estimates have no say
set fill_cells $plain_fill_cells
set before [open_changes]
buffer_near_limits eco_limit salmon_part
buffer_far_sram_pins RM_IHPSG13_* input eco_sram_in 150.0 8.0

# A leaf of the register bridge's reg_clk tree spans 1.4 mm from its buffer (clknet_4_6_0_reg_clk: one sink
# 440 um west of it, five 690 to 960 um east), and with the routing around it in run 14 its sinks' clock slew
# at the typical corner was 173 ps against sign-off's 150. Each leaf's sinks more than reach um from its
# driver get a buffer at their centroid, one for each group of them within reach of the group's first sink,
# because the far sinks of one leaf can lie on both sides of it (run 17: one buffer for sinks 1.5 mm apart
# gave 198 ps).
proc buffer_far_clock_sinks {reach prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set count 0
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set origin [$driver getBBox]
    set groups {}
    set far 0
    foreach sink $sinks {
      set box [$sink getBBox]
      if {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin]) <= $limit} {
        continue
      }
      incr far
      set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] x0 y0 pins sx sy
        if {abs([$box xMin] - $x0) + abs([$box yMin] - $y0) <= $limit} {
          lset groups $i [list $x0 $y0 [concat $pins [list $pin]] [expr {$sx + [$box xMin]}] [expr {$sy + [$box yMin]}]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [$box xMin] [$box yMin] [list $pin] [$box xMin] [$box yMin]]
      }
    }
    if {$far == 0} {
      continue
    }
    utl::info FLW 87 [format "%s: %d of %d sinks beyond %.0f um, in %d groups" [$net getName] $far \
      [llength $sinks] $reach [llength $groups]]
    foreach group $groups {
      lassign $group x0 y0 pins sx sy
      set n [llength $pins]
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name ${prefix}_$count \
        -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
      incr count
    }
    incr leaves
  }
  utl::info FLW 88 "$leaves clock leaves split, $count buffers"
}
buffer_far_clock_sinks 500.0 eco_clock
mend_clock_slew $::clock_slew_slow eco_clock_slew

# setup once more on the finished routes, by sizing and pin swaps alone, so that every net keeps its wires and
# its extracted parasitics; the finishing stage's reroute of its repairs and the trunks moved setup by up to
# 0.24 ns (a trial on run 12's tree database: +0.258 ns after its repair, +0.014 ns once routed)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 0.15 -skip_buffering -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports {scan_en test_mode}]

# this is the last stage that routes, so hold is repaired here on the final clock routes, with a margin of
# 0.1 ns for the trunks, which are routed again below and move the clock by a few tens of picoseconds. The
# resizer's hold repair puts its delay where many endpoints share a path, and with the parasitics read as
# sign-off reads them it put a 0.7 ns delay cell on the path from rpt_ready into the packer, past its setup
# guard (a trial on run 12's tree database: setup +0.014 ns before it, -0.318 ns after, as sign-off read
# it). So each endpoint under the margin gets a delay cell at its own pin, where its setup has 0.5 ns to spare.
# The endpoints are named first, since an inserted cell invalidates the paths found before it.
proc delay_hold_endpoints {margin prefix} {
  set endpoints {}
  foreach ending [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [[$ending path] pin]]
  }
  set delays 0
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {[llength $pin] == 1} {
      set endpoint $pin
    } elseif {[llength $port] == 1} {
      set endpoint $port
    } else {
      utl::error FLW 135 "hold endpoint $name is neither one pin nor one port"
    }
    if {[get_property $endpoint slack_max] < 0.5} {
      continue
    }
    if {[llength $pin] == 1} {
      insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name ${prefix}_$delays
    } else {
      # an output port (run 33: rpt_data, +0.092 ns): the delay cell goes between the port's buffer and the port
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name ${prefix}_$delays
    }
    incr delays
  }
  utl::info FLW 85 "$delays delay cells at endpoints under the hold margin of $margin ns"
  return $delays
}
delay_hold_endpoints 0.1 hold_delay

# a split leaf's new buffer can drive only a wire buffer of the finishing stage (run 15: net11430 without
# the rule), so the tree above the leaves is ruled again before it is routed
lassign [assign_trunk_rule [$block findNonDefaultRule clock_double]] upper added
utl::info FLW 89 "$upper clock nets above the leaves carry clock_double, $added of them new"

# only new and resized cells move, and the nets they touch lose their wires; a net on the clock rule among
# them is routed alone again before the rest
proc route_changes {before drc} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set nets [$iterm getNet] 1
        }
      }
    }
  }
  pad_clock_cells $::clock_padding
  legalize_among_decaps
  pad_clock_cells 0
  global_route -end_incremental
  cut_trunk_guides
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }

  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 83 "[dict size $nets] nets routed again"
  route_trunks [file rootname $drc]_trunks.rpt
  route_pieces -output_drc $drc -verbose 1
  release_trunks
  set round 0
  while {[check_antennas] && $round < 2} {
    set pins [trunk_pins]
    clear_decaps_at_antennas $::env(TOP_BUILD)/11_antenna_round.txt
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only
    unroute_changed_trunks $pins
    route_trunks [file rootname $drc]_trunks.rpt
    route_pieces -output_drc $drc -verbose 1
    release_trunks
    incr round
  }
}

proc write_final {fill_cells} {
  global platform
  # the fill is placed from the detailed placer's own copy of the cells, which a legalization or a check reads, so
  # the decaps of a refill after the last legalization are read in by a check first: run 33's ECO closing round
  # stopped on 63 fill cells over such decaps (DPL-0033), and on run 33's finished database the fill went over all
  # 229 decaps of a refill without the check and over none with it
  check_placement
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $::env(TOP_BUILD)/11_final.odb
  write_def $::env(TOP_BUILD)/11_final.def
  set ::env(EXTRACT_DB) $::env(TOP_BUILD)/11_final.odb
  set ::env(EXTRACT_RULES) $platform/rcx_patterns.rules
  set ::env(EXTRACT_SPEF) $::env(TOP_BUILD)/11_final.spef
  exec openroad -threads [ord::thread_count] -exit -no_init -log $::env(TOP_BUILD)/11_extract.log \
    $::env(TOP_FLOW)/extract.tcl > $::env(TOP_BUILD)/11_extract.out 2>@1
  read_corner_spef $::env(TOP_BUILD)/11_final.spef
}

route_changes $before $::env(TOP_BUILD)/11_route_drc.rpt
write_final $fill_cells
report_stage "routed eco"

# The routes of the changed nets are new, so the limits and hold are read once more on their extraction. Run
# 17's ECO left a scan net of 1.2 mm at 1.07 ns slew after a hold delay cell and a diode were added at its far
# end, and a clock pin 13 ps under hold; what misses now is mended the same way and routed again.
# A net whose extraction leaves some of its pins outside the driver's network is read with partial
# parasitics, although its wire is whole: the extractor's ordering of some of the router's wires splits the
# network (run 26, trial T2: net11115, whose three diodes and a buffer beyond a Metal2 junction at a fourth
# diode's via were left outside it).
# scripts/spef_split.py lists such nets from the stage's own extraction, and each round routes them again from
# scratch, which gives the net another topology.
proc split_nets {} {
  return [split [string trim [exec python3 scripts/spef_split.py $::env(TOP_BUILD)/11_final.spef]] \n]
}

set closing 0
while {$closing < 3} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set limits [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]
  set hold [sta::worst_slack -min]
  set slews [llength [clock_pins_over $::clock_slew_slow]]
  set split [split_nets]
  utl::info FLW 91 [format "closing round %d: %d pins over a limit, %d clock pins over %.0f ps, hold %.3f ns, %d nets with a split extraction" \
    $closing $limits $slews [expr {$::clock_slew_slow * 1e3}] $hold [llength $split]]
  if {$limits == 0 && $slews == 0 && $hold >= 0.02 && [llength $split] == 0} {
    break
  }
  set before [open_changes]
  buffer_near_limits eco_closing_${closing} salmon_part
  mend_clock_slew $::clock_slew_slow eco_clock_slew_${closing}
  delay_hold_endpoints 0.05 eco_hold_${closing}
  foreach name $split {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 112 "$name: extraction split, routed again"
    }
  }
  route_changes $before $::env(TOP_BUILD)/11_route_drc.rpt
  write_final $fill_cells
  incr closing
}
utl::info FLW 113 "[llength [split_nets]] nets with a split extraction after the closing rounds"
report_stage "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
