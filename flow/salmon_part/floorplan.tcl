source flow/salmon_part/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_libraries
read_verilog $build/1_synth.v
link_design salmon_part
read_constraints
source $platform/setRC.tcl
check_constrained

set srams [get_cells -hierarchical -filter "ref_name == $sram"]
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $srams] != 3 || [llength $clock_gates] == 0} {
  utl::error FLW 10 "the netlist holds [llength $srams] SRAMs and [llength $clock_gates] clock gates"
}

# core outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

set site [[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
# the outline was set at RTL freeze from that synthesis's cell area, and later netlists keep it
set freeze_cell_area 293750.0
set core_area [expr {($freeze_cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 11 [format "core %.2f x %.2f um for %.0f um2 of cells (%.0f at freeze) and %.0f um2 of SRAM, %.1f%% utilization" \
  $core_width $core_height $cell_area $freeze_cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal2-$top_signal_layer

# sram stack in the northeast corner
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set stack_x [expr {$core_right - ceil($sram_width / $site_width) * $site_width}]
set wave0_y [expr {$core_top - ceil($sram_height / $row_height) * $row_height}]
set wave1_y [expr {$wave0_y - ceil(($pin_channel + $sram_height) / $row_height) * $row_height}]
set list_y [expr {$wave1_y - ceil((2 * $halo + $sram_height) / $row_height) * $row_height}]
if {$stack_x < $margin_x + 200.0 || $list_y < $margin_y + 200.0} {
  utl::error FLW 12 "the core is too small for the SRAM stack"
}

# pins of both wave buffers face the shared channel, the list's pins face the merge logic
place_macro -macro_name [get_full_name [get_cells -hierarchical -filter "ref_name == $sram" *u_wave_buffer0*]] \
  -location [list $stack_x $wave0_y] -orientation R0 -exact
place_macro -macro_name [get_full_name [get_cells -hierarchical -filter "ref_name == $sram" *u_wave_buffer1*]] \
  -location [list $stack_x $wave1_y] -orientation MX -exact
place_macro -macro_name [get_full_name [get_cells -hierarchical -filter "ref_name == $sram" *u_cand_list*]] \
  -location [list $stack_x $list_y] -orientation R0 -exact
check_macros

# halos
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
  }
}

# the kit needs no taps, so the platform's tap step only cuts the rows
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
set north_end [expr {$stack_x - $halo - 20.0}]
set west_adc {}
set east_adc {}
foreach name [lsort -dictionary [lmap port [get_ports adc_data*] {get_name $port}]] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 16} {
    lappend west_adc $name
  } else {
    lappend east_adc $name
  }
}
lappend west_adc adc_valid
set north_pins {}
foreach port [get_ports -filter "direction != power && direction != ground"] {
  if {![string match adc_* [get_name $port]] && [get_name $port] ne "core_clk"} {
    lappend north_pins [get_name $port]
  }
}
set west_adc_x [expr {$die_width / 4}]
set east_adc_x [expr {3 * $die_width / 4}]
set_io_pin_constraint -pin_names $west_adc -region bottom:[expr {$west_adc_x - 40}]-[expr {$west_adc_x + 40}] -group -order
set_io_pin_constraint -pin_names $east_adc -region bottom:[expr {$east_adc_x - 40}]-[expr {$east_adc_x + 40}] -group -order
set_io_pin_constraint -pin_names $north_pins -region top:$margin_x-$north_end
# The clock pin stands alone on Metal4, the trunk layer, with no pin on any layer within 5 um: place_pins
# stacks a Metal2 and a Metal4 pin on each slot, and a clock pin among them can start its via stack to Metal4
# only over the exits of its neighbours' pins (specification, clock distribution). It keeps the middle of the
# north pin range, on a Metal4 track (the tracks above follow the sites).
set clock_pin_x [expr {round(($margin_x + $north_end) / 2.0 / $site_width) * $site_width}]
set clock_pin_gap 5.0
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_pin_x [expr {$die_height - 0.36}]] \
  -pin_size {0.4 0.72}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} \
  -exclude top:[expr {$clock_pin_x - $clock_pin_gap}]-[expr {$clock_pin_x + $clock_pin_gap}]
utl::info FLW 56 [format "core_clk pin on Metal4 at x %.2f um, no other pin within %.1f um" $clock_pin_x $clock_pin_gap]

write_db $build/2_1_floorplan.odb
