source flow/salmon_part/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_5_antenna.odb

source flow/common/decap.tcl
set fill_cells $plain_fill_cells
filler_placement $fill_cells
check_placement
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

set block [ord::get_db_block]
set cells 0
set fill 0
set decaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    incr fill
  } elseif {$master in $decap_cells} {
    incr decaps
  } elseif {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
utl::info FLW 70 "$cells cells, $decaps decap cells and $fill fill cells"
