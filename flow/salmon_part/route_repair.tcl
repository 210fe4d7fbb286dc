source flow/salmon_part/setup.tcl
source flow/common/trunk_route.tcl
source flow/common/trunk_guides.tcl
source flow/common/decap.tcl
set ::clock_tree_built 1
# the constraints take the port budgets' reference from the clock's mean arrival when they are read, so they
# are read on the extracted wires, as sign-off reads them
read_libraries
read_db $build/5_4_eco.odb
source $platform/setRC.tcl
source flow/common/parasitics.tcl
restore_via_resistance $platform/lef/sg13g2_tech.lef
read_corner_spef $build/5_4_eco.spef
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal4-$top_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

# hold on extracted wires, where the clock arrives up to 0.2 ns apart from the estimate
foreach corner {slow fast} {
  utl::info FLW 64 [format "routed, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

set before [lock_cells]
global_route -start_incremental
repair_antennas sg13g2_antennanp -iterations 3

# the diodes load their nets, and extracted wires weigh more than the estimate on SRAM inputs
repair_design -slew_margin 10 -cap_margin 10

# this is the last stage that routes, so hold is repaired on the final clock routes; the margin covers
# the nets routed again below
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3 -verbose
place_new_cells $before

route_moved_nets $before
global_connect
route_trunks $reports/5_route_trunks_drc.rpt
route_held -output_drc $reports/5_route_drc.rpt -verbose 1
release_trunks
# the rerouted nets can break the antenna rule again; a diode at the pin and another routing pass mend them
set round 0
while {[check_antennas] && $round < 2} {
  set pins [trunk_pins]
  clear_decaps_at_antennas $reports/5_route_antenna_round.txt
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only
  unroute_changed_trunks $pins
  route_trunks $reports/5_route_trunks_drc.rpt
  route_held -output_drc $reports/5_route_drc.rpt -verbose 1
  release_trunks
  incr round
}
set markers [regexp -all -line {^violation type:} [read [set drc [open $reports/5_route_drc.rpt]]]]
close $drc
utl::info FLW 63 "$markers router violations"
check_antennas -report_file $reports/5_route_antennas.txt
check_placement
write_db $build/5_route.odb

# extracted timing at both corners, after the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_corner_spef $build/5_route.spef
report_wire_length -summary -detailed_route
foreach corner {slow fast} {
  utl::info FLW 62 [format "extracted, %s corner: setup %.3f ns, hold %.3f ns, setup tns %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -max]]
}
report_clock_skew -setup > $reports/5_route_skew.txt
report_clock_skew -hold >> $reports/5_route_skew.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/5_route_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/5_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_limits.txt
