source flow/salmon_part/setup.tcl
source flow/common/trunk_route.tcl
source flow/common/repair_limits.tcl
source flow/common/trunk_guides.tcl
source flow/common/decap.tcl
set ::clock_tree_built 1
# the constraints take the port budgets' reference from the clock's mean arrival when they are read, so they
# are read on the extracted wires, as sign-off reads them
read_libraries
read_db $build/5_3_route.odb
source $platform/setRC.tcl
source flow/common/parasitics.tcl
restore_via_resistance $platform/lef/sg13g2_tech.lef
read_corner_spef $build/5_3_route.spef
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal4-$top_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15
report_check_types -max_slew -max_capacitance -violators > $reports/5_4_eco_limits_before.txt

set before [lock_cells]
global_route -start_incremental

buffer_near_limits eco_drive
repair_design -slew_margin 20 -cap_margin 20

buffer_far_sram_pins $sram output eco_sram_out 150.0 [expr {$halo + 4.0}]

# An SRAM input's gate carries the macro's own metal (its LEF gives ANTENNAMAXAREACAR up to 21 on Metal2), and a
# long net into it takes the flow's diode wherever the router joins it, which may be on Metal5 only. The strict
# antenna check of the top's GDS found a gate of u_cand_list above its A_CLK and A_MEN pins at a cumulative ratio
# of 237 against 200 through Metal4 (run 22); of the nets there only A_MEN's and A_ADDR[1]'s reach Metal4, 676
# and 696 um long from wire buffers 400 um away. Each SRAM input driven from beyond 150 um gets a buffer beside
# its pin, so that the long wire ends on a standard cell's gate.
buffer_far_sram_pins $sram input eco_sram_in 150.0 [expr {$halo + 4.0}]

place_new_cells $before

route_moved_nets $before
global_connect
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
route_trunks $reports/5_4_trunks_drc.rpt
route_held {*}$route_args
release_trunks

# the new nets can break the antenna rule, and each diode round routes its nets again
set round 0
while {[check_antennas] && $round < 2} {
  set pins [trunk_pins]
  clear_decaps_at_antennas $reports/5_4_eco_antenna_round.txt
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only
  unroute_changed_trunks $pins
  route_trunks $reports/5_4_trunks_drc.rpt
  route_held {*}$route_args
  release_trunks
  incr round
}
set markers [regexp -all -line {^violation type:} [read [set drc [open $reports/5_4_eco_drc.rpt]]]]
close $drc
utl::info FLW 63 "$markers router violations"
check_antennas -report_file $reports/5_4_eco_antennas.txt
check_placement
write_db $build/5_4_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/5_4_eco.spef
write_spef $spef
read_corner_spef $spef
foreach corner {slow fast} {
  utl::info FLW 62 [format "extracted, %s corner: setup %.3f ns, hold %.3f ns, setup tns %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -max]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_4_eco_limits.txt
