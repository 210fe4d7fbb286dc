source flow/salmon_part/setup.tcl
source flow/common/trunk_route.tcl
source flow/common/trunk_guides.tcl
source flow/common/decap.tcl
set ::clock_tree_built 1
load_stage $build/5_route.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal4-$top_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

# cells under the strict deck's gate markers
set dbu [$block getDbUnitsPerMicron]
set gates {}
set file [open $::env(ANTENNA_MARKERS)]
while {[gets $file line] >= 0} {
  lassign $line x y rules
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$box xMin] < $x && $x < [$box xMax] && [$box yMin] < $y && $y < [$box yMax]} {
      set found $inst
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 140 "no cell under the antenna marker at $line"
  }
  utl::info FLW 141 "[$found getName] ([[$found getMaster] getName]) under $rules"
  dict set gates [$found getName] $found
}
close $file

if {[dict size $gates] == 0} {
  utl::info FLW 142 "no antenna marker"
  write_db $build/5_5_antenna.odb
  exit
}

set before [lock_cells]
global_route -start_incremental

# a diode beside every input of each marked cell, joined to the input's net
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
clear_decaps 5.0 4.0 [dict keys $gates] 1
set count 0
dict for {name inst} $gates {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master strict_antenna_$count]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    utl::info FLW 143 "strict_antenna_$count on [$net getName] at $name/[[$iterm getMTerm] getName]"
    incr count
  }
}
place_new_cells $before

route_moved_nets $before
global_connect
route_trunks $reports/5_5_trunks_drc.rpt
route_held -output_drc $reports/5_5_antenna_drc.rpt -verbose 1
release_trunks

set markers [regexp -all -line {^violation type:} [read [set drc [open $reports/5_5_antenna_drc.rpt]]]]
close $drc
utl::info FLW 63 "$markers router violations"
check_antennas -report_file $reports/5_5_antennas.txt
check_placement
write_db $build/5_5_antenna.odb
