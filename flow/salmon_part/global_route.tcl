source flow/salmon_part/setup.tcl
source flow/common/trunk_route.tcl
source flow/common/trunk_guides.tcl
source flow/common/decap.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]
set group [$block findGroup delay_lines]
set band_top [[lindex [[$block findRegion delay_lines] getBoundaries] 0] yMax]
set reports $build/reports
file mkdir $reports

proc join_band {} {
  global block group band_top
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] <= $band_top} {
      $group addInst $inst
    }
  }
}

# the trunk nets keep to Metal4 and Metal5, and Metal2 and Metal3 are held back for pin access
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal4-$top_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

# global route, which stops on overflow
pin_access
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  utl::info FLW 60 [format "global route, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# repair on global-route parasitics
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.05 -verbose
join_band
pad_clock_cells $clock_padding
detailed_placement
pad_clock_cells 0
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  utl::info FLW 61 [format "after repair, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement
check_antennas -report_file $reports/5_route_antennas_global.txt

# decaps in the gaps, each stretch of 51 sites followed by 13 free ones for the later repairs' cells
place_decaps 2 51 13 $clock_padding 10.0
join_band
global_connect
check_placement
cut_trunk_guides
write_db $build/5_1_grt.odb
