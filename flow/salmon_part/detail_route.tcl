source flow/salmon_part/setup.tcl
source flow/common/trunk_route.tcl
set ::clock_tree_built 1
load_stage $build/5_1_grt.odb
set reports $build/reports
file mkdir $reports
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal4-$top_signal_layer

route_trunks $reports/5_2_trunks_drc.rpt

# the router's first two passes, which take most of its time, are a stage of their own
route_held -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 1 -verbose 1
release_trunks
write_db $build/5_2_route.odb
