source flow/salmon_part/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_route.odb

# plain fill only, because the kit's decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill
  } elseif {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
utl::info FLW 70 "$cells cells and $fill fill cells"
