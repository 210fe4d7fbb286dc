source $::env(TOP_FLOW)/stage.tcl
source flow/common/repair_limits.tcl
source flow/common/trunk_guides.tcl
source flow/common/rebuffer_chains.tcl
source flow/common/trunk_route.tcl
source $::env(TOP_FLOW)/guide_pieces.tcl
source flow/common/decap.tcl
read_corners
read_db $::env(TOP_BUILD)/9_route.odb
source $platform/setRC.tcl
source flow/common/parasitics.tcl
restore_via_resistance $platform/lef/sg13g2_tech.lef
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]

# timing on the routed parasitics
read_corner_spef $::env(TOP_BUILD)/9_route.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_stage "routed"

# the rebuffer chains that the repairs before routing left on failing paths come out first, while no global
# route command has run in this session
set joined [remove_rebuffer_chains rebuffer*]
report_stage "chains removed"

# the routed wires move slews and skew away from what the repairs before routing saw, so the design is
# repaired once more on the extracted parasitics; cells in place stay where they are, and only the nets of
# new and resized cells are routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
mark_nets_dirty $joined

# partition outputs too get a buffer, at the pin, since the block's own driver can't be changed
buffer_near_limits eco_drive salmon_part
buffer_far_sram_pins RM_IHPSG13_* output eco_sram_out 150.0 8.0

# the parasitics are read as sign-off reads them, and the nets of new and resized cells are routed again
# below and hold is repaired after, so setup keeps a margin of 0.25 ns
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 0.25
unset_case_analysis [get_ports {scan_en test_mode}]

set nets {}
foreach net $joined {
  dict set nets $net 1
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr changed
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set nets [$iterm getNet] 1
      }
    }
  }
}
pad_clock_cells $clock_padding
legalize_among_decaps
pad_clock_cells 0
global_route -end_incremental
cut_trunk_guides
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}

# the incremental global route leaves straight wires of its own on some macro pins, which the router can't read
proc slanted {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
        return 1
      }
      set last $point
    }
  }
  return 0
}
foreach net [$block getNets] {
  if {[slanted $net]} {
    dict set nets $net 1
  }
}

foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 52 "$changed cells added or resized, [dict size $nets] nets routed again"
set route_args [list -output_drc $::env(TOP_BUILD)/10_route_drc.rpt -verbose 1]
route_trunks $::env(TOP_BUILD)/10_trunks_drc.rpt
route_pieces {*}$route_args
release_trunks
set round 0
while {[check_antennas] && $round < 2} {
  set pins [trunk_pins]
  clear_decaps_at_antennas $::env(TOP_BUILD)/10_antenna_round.txt
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only
  unroute_changed_trunks $pins
  route_trunks $::env(TOP_BUILD)/10_trunks_drc.rpt
  route_pieces {*}$route_args
  release_trunks
  incr round
}

# the fill is placed from the detailed placer's own copy of the cells, which a legalization or a check reads, so
# the decaps of a refill after the last legalization are read in by a check first: run 33's ECO closing round
# stopped on 63 fill cells over such decaps (DPL-0033), and on run 33's finished database the fill went over all
# 229 decaps of a refill without the check and over none with it
check_placement
filler_placement $plain_fill_cells
global_connect
check_placement -verbose

write_db $::env(TOP_BUILD)/10_final.odb
write_def $::env(TOP_BUILD)/10_final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/10_final.spef
read_corner_spef $::env(TOP_BUILD)/10_final.spef
report_stage "final"
report_clock_layers -detailed_route
report_wire_length -summary -detailed_route
