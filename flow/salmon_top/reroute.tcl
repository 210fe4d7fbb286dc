source $::env(TOP_FLOW)/stage.tcl
source flow/common/trunk_route.tcl
source $::env(TOP_FLOW)/guide_pieces.tcl
source flow/common/decap.tcl
read_corners
read_db $::env(TOP_BUILD)/8_droute.odb
source $platform/setRC.tcl
source flow/common/parasitics.tcl
restore_via_resistance $platform/lef/sg13g2_tech.lef
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# the router keeps the wires that it finds and routes only nets without them, so every net in a conflict
# that the first passes left goes back to its guides, the nets on the clock rule aside, which stay as routed
# and are held
set held {}
foreach net [concat [trunk_nets] [edge_nets]] {
  dict set held [$net getName] 1
}
set cleared 0
foreach net [violation_nets $::env(TOP_BUILD)/8_droute_drc.rpt] {
  if {[$net getWire] ne "NULL" && ![dict exists $held [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 51 "$cleared nets in conflict routed again"

set route_args [list -output_drc $::env(TOP_BUILD)/9_route_drc.rpt -verbose 1]
route_trunks $::env(TOP_BUILD)/9_trunks_drc.rpt
route_pieces {*}$route_args
release_trunks

# long nets that the router moved up or down can break the antenna rule again
set round 0
while {[check_antennas] && $round < 2} {
  set pins [trunk_pins]
  clear_decaps_at_antennas $::env(TOP_BUILD)/9_antenna_round.txt
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only
  unroute_changed_trunks $pins
  route_trunks $::env(TOP_BUILD)/9_trunks_drc.rpt
  route_pieces {*}$route_args
  release_trunks
  incr round
}

global_connect
write_db $::env(TOP_BUILD)/9_route.odb

# extraction rewrites the router's wires in the session that runs it, so it comes after the database is
# written and the next stage reads its parasitics from this file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/9_route.spef
