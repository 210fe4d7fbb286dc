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
