source $::env(TOP_FLOW)/stage.tcl
source flow/common/trunk_guides.tcl
source flow/common/trunk_route.tcl
source flow/common/decap.tcl
read_corners
read_db $::env(TOP_BUILD)/7_groute.odb
source $platform/setRC.tcl
source flow/common/parasitics.tcl
restore_via_resistance $platform/lef/sg13g2_tech.lef
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# the antenna diodes rerouted nets after the last repair, and the resizer refuses to work in the session
# that placed them; the margins cover what extraction after detailed routing has read worse than these
# estimates, 0.3 ns of setup and 0.1 ns of hold at the fast corner
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 0.3
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.1
pad_clock_cells $clock_padding
detailed_placement
pad_clock_cells 0
global_route -end_incremental

# decaps in the gaps, each stretch of 51 sites followed by 13 free ones for the later repairs' cells
place_decaps 2 51 13 $clock_padding 10.0
global_connect
check_placement
cut_trunk_guides
check_antennas
estimate_parasitics -global_routing
report_stage "guides"

route_trunks $::env(TOP_BUILD)/8_trunks_drc.rpt

# the first two passes of the router take most of its time, so they run in a session of their own and the
# next one goes on from their wires
route_held -droute_end_iter 1 -output_drc $::env(TOP_BUILD)/8_droute_drc.rpt -verbose 1
release_trunks
write_db $::env(TOP_BUILD)/8_droute.odb
