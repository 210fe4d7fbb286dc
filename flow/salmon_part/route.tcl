source flow/salmon_part/setup.tcl
source flow/common/trunk_route.tcl
set ::clock_tree_built 1
load_stage $build/5_2_route.odb
# extraction with the technology LEF's via resistance, as sign-off extracts
source flow/common/parasitics.tcl
restore_via_resistance $platform/lef/sg13g2_tech.lef
set reports $build/reports
file mkdir $reports
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal4-$top_signal_layer

# the router picks up the wires of its first passes and repairs until it is clean
route_trunks $reports/5_3_trunks_drc.rpt
route_held -output_drc $reports/5_3_route_drc.rpt -verbose 1
release_trunks
set markers [regexp -all -line {^violation type:} [read [set drc [open $reports/5_3_route_drc.rpt]]]]
close $drc
utl::info FLW 63 "$markers router violations"
write_db $build/5_3_route.odb

# extraction drops the router's patches, so it follows the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_route.spef
