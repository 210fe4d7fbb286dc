source $::env(TOP_FLOW)/setup.tcl
source flow/common/spares.tcl
source flow/common/decap.tcl
read_views slow
read_db $::env(TOP_BUILD)/4_scan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# a decap in every strap tile beside a macro, ahead of the placer
seed_decaps 10.0

# the timing-driven placer's buffering crashes (RSZ-2008) on the nets into the partitions' scan, test and reset pins,
# so it leaves them alone and repair_design buffers them afterwards
set partition_nets [get_nets -of_objects [get_pins {u_part*/scan_en u_part*/test_mode u_part*/core_rst_n}]]
set_dont_touch $partition_nets
# the strip's logic gathers in its lowest rows, beside the partitions' north pins: at a target density of 0.6, run 32
# placed 26,800 um2 of cells in the 12.6 um band just above the pins, about twice as much as in each band above it,
# and the router's conflicts gathered there; a target of 0.45 with the routability mode spreads it (the strip's rows
# are 16% full)
global_placement -density 0.45 -timing_driven -routability_driven
unset_dont_touch $partition_nets
place_feeds

# The core reset synchronizer's output, through the test-mode gate after it, reaches the reset pins of all four
# partitions. The placer put the synchronizer near the die's west edge (x = 330 to 500 um in runs 32 and 33),
# 4 mm from the east partition's pin. The synchronizer, the gate that drives
# the partitions' reset net and the gates between them that drive nothing else go to the middle of the four
# reset pins, right above them, where the farthest pin is 2 mm away; legalization settles them from there.
proc place_reset_driver {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins_x 0
  for {set p 0} {$p < 4} {incr p} {
    set iterm [[$block findInst u_part$p] findITerm core_rst_n]
    set pins_x [expr {$pins_x + [[$iterm getBBox] xMin]}]
  }
  set net [$iterm getNet]
  set driver ""
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      set driver [$load getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 136 "the partitions' reset net [$net getName] has no driving cell"
  }
  set cells [list $driver]
  foreach input [$driver getITerms] {
    set in_net [$input getNet]
    if {![$input isInputSignal] || $in_net eq "NULL" || [llength [$in_net getITerms]] != 2} {
      continue
    }
    foreach pin [$in_net getITerms] {
      if {[$pin isOutputSignal] && ![[[$pin getInst] getMaster] isSequential]} {
        lappend cells [$pin getInst]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match u_core_reset_sync.* [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] < 3} {
    utl::error FLW 137 "the core reset synchronizer's flip-flops were not found"
  }
  set x [expr {$pins_x / 4}]
  set y [expr {[[[$block findInst u_part0] getBBox] yMax] + 20 * $dbu}]
  foreach cell $cells {
    $cell setLocation $x $y
  }
  utl::info FLW 138 "[llength $cells] cells of the core reset synchronizer moved to [expr {$x / double($dbu)}] um"
}
place_reset_driver

# one tie cell beside each load, once the loads have their places
repair_tie_fanout */sg13g2_tielo/L_LO
repair_tie_fanout */sg13g2_tiehi/L_HI

# spares after the tie repair, which would give each of their pins a tie of its own
place_spares

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
write_db $::env(TOP_BUILD)/5_place.odb

# reports at the slow corner
estimate_parasitics -placement
report_design_area
report_cell_usage

set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 31 [format "%d cells, %.0f um2 in %.0f um2 of rows, %.1f%% of the rows" \
  $cells [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]

report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout
