read_db $::env(TOP_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# upright straps in pairs centred on the channels, so that the band under the partitions joins the strip there
set left_part [[$block findInst u_part0] getBBox]
set right_part [[$block findInst u_part1] getBBox]
set channel [expr {([$left_part xMax] + [$right_part xMin]) / 2.0 / $dbu}]
set part_pitch [expr {([$right_part xMin] - [$left_part xMin]) / double($dbu)}]
set upright_pitch [expr {$part_pitch / 16}]
set upright_width 2.2
set upright_spacing 8.0
set upright_offset [expr {fmod($channel - $upright_spacing / 2 - $upright_width - [$core xMin] / double($dbu), $upright_pitch)}]

# level straps, one pair in the band under the partitions
set band_middle [expr {([$core yMin] + [$left_part yMin]) / 2.0 / $dbu}]
set level_pitch 75.6
set level_width 4.0
set level_spacing 6.0
set level_offset [expr {$band_middle - $level_width - $level_spacing / 2 - [$core yMin] / double($dbu)}]

# the monitor corner is held free of straps on the top layers only while the grid is built
# the hold takes its edges from the floorplan's placement blockage, which lies on the manufacturing grid, so the
# straps cut at it end on the grid too
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  utl::error FLW 35 "no placement blockage in the northeast corner to take the keep-out from"
}
set held {}
foreach layer {TopMetal1 TopMetal2} {
  lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$keepout xMin] [$keepout yMin] [$die xMax] [$die yMax]]
}

# cell rails and top straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $upright_width -spacing $upright_spacing \
  -pitch $upright_pitch -offset $upright_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $level_width -spacing $level_spacing \
  -pitch $level_pitch -offset $level_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions bring their supply up on TopMetal1 and are joined from the straps above
define_pdn_grid -name partitions -macro -cells salmon_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# the SRAM supply pins are upright Metal4 bars, crossed here by Metal5 over both the VDD! and the VDDARRAY! band
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -halo {4.0 4.0 4.0 4.0} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 30.24 -spacing 10.08 -offset 5.04
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/3_pdn.odb
