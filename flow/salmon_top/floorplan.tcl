source $::env(TOP_FLOW)/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_lef $::env(TOP_PART_VIEWS)/salmon_part.lef
read_views slow
read_verilog $::env(TOP_NETLIST)
link_design salmon_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the partition
set part_master [[ord::get_db] findMaster salmon_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# partitions sit on the common grid of the Metal2 and Metal3 tracks, so that their pins stay on the top's tracks
set grid 3.36
set part_pitch [expr {floor(($part_width + 30.0) / $grid) * $grid}]
set part_x0 43.68
set part_y0 40.32

# north strip: srams, top logic and the report path
set strip_height 332.0
set die_width [expr {2 * $part_x0 + 3 * $part_pitch + $part_width}]
set die_height [expr {$part_y0 + $part_height + $strip_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 5.0 5.0 [expr {$die_width - 5.0}] [expr {$die_height - 5.0}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions in a row along the south edge
for {set p 0} {$p < 4} {incr p} {
  place_macro -macro_name u_part$p -orientation R0 \
    -location [list [expr {$part_x0 + $p * $part_pitch}] $part_y0]
}

# memories along the north edge, pins facing the logic below
set sram_y [expr {$die_height - 10.0 - 118.78}]
set buffer_x [expr {floor($die_width / 2.0 / $grid) * $grid + 40.32}]
set buffer [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
place_macro -macro_name [get_full_name $buffer] -orientation R0 -location [list $buffer_x $sram_y]

# northeast keep-out square
# its side is a fifth of the die height rounded up to the manufacturing grid, so that the keep-out is never
# smaller than required and every strap or pin cut at its edges stays on the grid
set die [$block getDieArea]
set tech [ord::get_db_tech]
set manufacturing_grid [$tech getManufacturingGrid]
set keepout_side [expr {([$die dy] + 5 * $manufacturing_grid - 1) / (5 * $manufacturing_grid) * $manufacturing_grid}]
set keepout_left [expr {[$die xMax] - $keepout_side}]
set keepout_bottom [expr {[$die yMax] - $keepout_side}]
if {$keepout_left % $manufacturing_grid != 0 || $keepout_bottom % $manufacturing_grid != 0} {
  utl::error FLW 33 "the die corner is off the manufacturing grid, and so are the keep-out edges $keepout_left $keepout_bottom"
}
utl::info FLW 34 [format "keep-out %.3f %.3f %.3f %.3f um" [expr {$keepout_left / double($dbu)}] \
  [expr {$keepout_bottom / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# table memory west of the keep-out
set table [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
set table_x [expr {floor(($keepout_left / double($dbu) - 30.0 - 416.64) / $grid) * $grid}]
place_macro -macro_name [get_full_name $table] -orientation R0 -location [list $table_x $sram_y]

# blockages over the keep-out
odb::dbBlockage_create $block $keepout_left $keepout_bottom [$die xMax] [$die yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_left $keepout_bottom [$die xMax] [$die yMax]
}

# rows stay in the strip and the band under the partitions, because fragments in the channels would need straps of their own
cut_rows -halo_width_x 4.0 -halo_width_y 4.0 -row_min_width 60.0

# cut_rows ignores blockages, so rows reaching into the keep-out are shortened here
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($keepout_left - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites * [$site getWidth] >= 60 * $dbu} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# pins
proc bits {name width} {
  set names {}
  for {set b 0} {$b < $width} {incr b} {
    lappend names "$name\[$b\]"
  }
  return $names
}

proc place_edge {names layer start step axis edge} {
  set position $start
  foreach name $names {
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $position $edge]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $edge $position]
    }
    set position [expr {$position + $step}]
  }
}

# each adc pin straight under the partition pin it feeds
for {set p 0} {$p < 4} {incr p} {
  for {set b 0} {$b < 32} {incr b} {
    set box [[[$block findInst u_part$p] findITerm "adc_data\[$b\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name "adc_data\[[expr {32 * $p + $b}]\]" -layer Metal2 -location [list $x 0]
  }
}
set channel_x [expr {$part_x0 + $part_pitch + $part_width + ($part_pitch - $part_width) / 2.0}]
place_pin -pin_name adc_valid -layer Metal2 -location [list [expr {floor($channel_x / 0.48) * 0.48}] 0]

set report_pins [concat rpt_ready rpt_valid [bits rpt_data 64]]
place_edge $report_pins Metal2 [expr {$buffer_x - 30.72 - 4.8 * 66}] 4.8 x $die_height
place_edge {core_clk core_rst_n} Metal2 [expr {$buffer_x - 20.16}] 9.6 x $die_height

set register_pins [concat reg_clk reg_rst_n reg_req reg_we reg_ack [bits reg_addr 16] [bits reg_wdata 32] [bits reg_rdata 32]]
set test_pins [concat test_mode scan_en [bits scan_in 8] [bits scan_out 8]]
place_edge [concat $register_pins $test_pins] Metal3 [expr {floor(($die_height - 20.0) / 0.42) * 0.42}] -2.52 y 0

place_edge {fire_shot_start fire_strobe[0] fire_strobe[1]} Metal3 \
  [expr {floor(($keepout_bottom / double($dbu) - 8.0) / 0.42) * 0.42}] -4.2 y $die_width

write_db $::env(TOP_BUILD)/2_floorplan.odb
report_design_area
