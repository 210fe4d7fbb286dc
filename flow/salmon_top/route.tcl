source $::env(TOP_FLOW)/stage.tcl
source flow/common/trunk_guides.tcl
source flow/common/trunk_route.tcl
read_corners
read_db $::env(TOP_BUILD)/6_cts.odb
source $platform/setRC.tcl
source flow/common/parasitics.tcl
restore_via_resistance $platform/lef/sg13g2_tech.lef
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the partitions' abstract carries no antenna values, so every net across their edge gets a diode beside
# each partition input and beside each gate that a partition output drives. A partition's clock pin is the
# exception: its net is a trunk from a buffer beside the pin, on Metal4 and Metal5 and joined to the buffer
# from the first of them on, and a diode there stood in the next row, where the held net crossed the pin of
# the cell between them.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [$diode getHeight]
set diodes 0
proc place_diode {net x y} {
  global block diode diodes
  set cell [odb::dbInst_create $block $diode edge_diode_$diodes]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr diodes
}
for {set p 0} {$p < 4} {incr p} {
  set part [$block findInst u_part$p]
  set outline [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yMin] > ([$outline yMin] + [$outline yMax]) / 2} {
        set y [expr {[$outline yMax] + 4 * $dbu}]
      } else {
        set y [expr {[$outline yMin] - 4 * $dbu - $row_height}]
      }
      place_diode $net [$pin xMin] $y
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        place_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
utl::info FLW 50 "$diodes diodes at the partition edges"
pad_clock_cells $clock_padding
detailed_placement
pad_clock_cells 0
check_placement -verbose
global_connect

# the budgets' reference register is chosen from the timing that the SDC sees, so wires come first
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Metal2 and Metal3 keep some spare tracks for pin access. The top's logic lies in the strip above the
# partitions, and with 0.65 and 0.5 here (run 12) the strip overflowed: the router took 50 rounds to clear it
# (3 min 23 s) by sending nets down the channels to the die's south edge, the wire buffers of the repair below
# followed them there (64 cells), and setup read -5.39 ns before repair and -0.383 ns after. With 0.45 and 0.3
# on run 12's tree database: 6 rounds (19 s), 10% less wire, no cell below the strip, and -0.226 ns before
# repair, +0.293 ns after.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 50 -congestion_report_file $::env(TOP_BUILD)/7_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "global route"

# the incremental global route after each repair drops the clock layer range, so the tree's cells stay where
# they are and no net above the leaves is routed again
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# repair with the routed parasitics, setup again in the functional mode
repair_design
global_route -start_incremental
pad_clock_cells $clock_padding
detailed_placement
pad_clock_cells 0
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/7_congestion_design.rpt

# extraction after detailed routing has read up to 0.3 ns worse than these estimates, so setup keeps that margin
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 0.3
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.04
global_route -start_incremental
pad_clock_cells $clock_padding
detailed_placement
pad_clock_cells 0
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/7_congestion_timing.rpt

# diodes alone, since jumpers would move clock nets off Metal4 and Metal5
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -diode_only
check_antennas
global_connect
cut_trunk_guides
write_db $::env(TOP_BUILD)/7_groute.odb

estimate_parasitics -global_routing
report_stage "antennas"
report_clock_layers -global_route
