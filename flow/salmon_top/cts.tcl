source $::env(TOP_FLOW)/stage.tcl
source $::env(TOP_FLOW)/trunk_rule.tcl
source flow/common/trunk_route.tcl
source flow/common/spares.tcl
read_corners
read_db $::env(TOP_BUILD)/5_place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

set block [ord::get_db_block]

# placement packed the packer and sequencer logic in the middle of the strip to over 80%, where the router
# finds no pin access, so every cell keeps a site free on either side from here on
# and the spares are fixed only once they keep that site too
set_placement_padding -global -left 1 -right 1
detailed_placement
fix_spares

# the tree builder would put the SRAMs on the partitions' macro tree, so their clock pins are left out
# here and joined to the leaf net of their read registers afterwards
set sram_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set endpoints [get_fanout -from [get_pins [get_full_name $sram]/A_DOUT*] -endpoints_only -flat]
  set registers {}
  foreach register [get_cells -of_objects $endpoints] {
    lappend registers [sta::sta_to_db_inst $register]
  }
  set macro [sta::sta_to_db_inst $sram]
  lappend sram_pins $macro $registers
  [$macro findITerm A_CLK] disconnect
}

# leaves take seven sinks, so that an SRAM clock pin can still join one within the fanout limit of 8
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# each SRAM clock pin joins the nearest leaf of its read registers' tree that has room for one more sink
foreach {macro registers} $sram_pins {
  set name [$macro getName]
  set leaves {}
  foreach register $registers {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  regexp {^clknet_leaf_\d+_(.*)$} $leaf -> tree
  set pin [[$macro findITerm A_CLK] getBBox]
  set best ""
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_$tree [$net getName]] || [llength [$net getITerms]] > 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
        if {$best eq "" || $distance < $nearest} {
          set best $net
          set nearest $distance
        }
      }
    }
  }
  [$macro findITerm A_CLK] connect $best
  utl::info FLW 46 [format "%s clocked from %s, %.0f um from its pin" $name [$best getName] [expr {$nearest / 1000.0}]]
}

# a buffer beside each partition clock pin keeps the long net to it above the leaves, where the router
# holds clock nets to Metal4 and Metal5, because the view marks the pin as a register clock
set dbu [$block getDbUnitsPerMicron]
for {set p 0} {$p < 4} {incr p} {
  set pin [[[$block findInst u_part$p] findITerm core_clk] getBBox]
  insert_buffer -load_pins [get_pins u_part$p/core_clk] -buffer_cell sg13g2_buf_16 -buffer_name part_clock_$p \
    -location [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMax] / double($dbu) + 4.0}]]
}

# timing with the tree built, wires first, since the SDC picks the budgets' reference register from it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_stage "tree"

# the tree builder misjudges the latency of its register tree and of the gated packer tree, which leaves the
# partitions' flops late against the top's, so each of the two gets more delay at its root until its registers
# meet the partitions' flops on the mean of both corners
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tree_registers {root} {
  set pins {}
  set nets {}
  foreach iterm [[$root getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match sg13g2_sdf* $master]} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc tree_lag {pins} {
  set lags {}
  foreach corner {slow fast} {
    set parts {}
    for {set p 0} {$p < 4} {incr p} {
      lappend parts [expr {[clock_arrival [get_pins u_part$p/core_clk] $corner] + [part_insertion $corner]}]
    }
    set registers {}
    foreach pin $pins {
      lappend registers [clock_arrival $pin $corner]
    }
    lappend lags [expr {[tcl::mathop::+ {*}$parts] / 4.0 - [tcl::mathop::+ {*}$registers] / [llength $registers]}]
  }
  return [expr {([lindex $lags 0] + [lindex $lags 1]) / 2}]
}

set roots {}
foreach iterm [[$block findNet core_clk_regs] getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend roots [[$iterm getInst] findITerm A]
  }
}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  lappend roots [[sta::sta_to_db_inst $gate] findITerm CLK]
}
set added 0
foreach root $roots {
  set pins [tree_registers $root]
  set box [[$root getInst] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set count 0
  sta::worst_slack -max
  while {[set lag [tree_lag $pins]] > 0.04 && $count < 12} {
    insert_buffer -load_pins [sta_pin $root] \
      -buffer_cell sg13g2_buf_16 -buffer_name rootdelay_$added -location $location
    estimate_parasitics -placement
    sta::worst_slack -max
    incr count
    incr added
  }
  utl::info FLW 49 [format "%d buffers ahead of %s/%s for its %d registers, lag %+.3f ns" \
    $count [[$root getInst] getName] [[$root getMTerm] getName] [llength $pins] $lag]
}

repair_design

# with scan_en and test_mode free, the flow times shift paths into the partitions at the functional period,
# which no tree can meet; setup is repaired in the functional mode and hold with both modes open
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]

# setup repair removes buffers on long wires and can leave their loads over the slew limit
repair_design
repair_timing -hold -hold_margin 0.04

# tree nets above the leaves get double width and spacing, and their cells room for the via stacks
create_ndr -name clock_double -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
set rule [$block findNonDefaultRule clock_double]
set upper [lindex [assign_trunk_rule $rule] 0]
utl::info FLW 47 "$upper clock nets above the leaves carry clock_double"
pad_clock_cells $clock_padding
detailed_placement
pad_clock_cells 0
check_placement -verbose
global_connect

write_db $::env(TOP_BUILD)/6_cts.odb

estimate_parasitics -placement
report_stage "cts"
report_cts
