source flow/salmon_part/setup.tcl
source flow/common/spares.tcl

set database $build/3_place.odb
if {[info exists ::env(PART_DB)]} {
  set database $::env(PART_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set misses 0

proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# utilization, planned from the synthesized cells and measured after placement
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
if {$synth_area eq "NULL"} {
  miss "the database does not record the synthesized cell area"
} else {
  set planned [expr {([$synth_area getValue] * $dbu * $dbu + $macro_area) / $core_area}]
  if {abs($planned - $utilization) > 0.005} {
    miss [format "planned utilization %.3f, target %.3f" $planned $utilization]
  }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
if {$placed > $utilization + 0.1} {
  miss [format "placed utilization %.3f grew more than 10 points over the target" $placed]
}

# outline on the row and track grid, near 3:2
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect) > 0.02} {
  miss [format "core outline ratio %.3f, target %.3f" $ratio $aspect]
}
if {[$core xMin] % [$site getWidth] != 0 || [$core dx] % [$site getWidth] != 0} {
  miss "core edges in x are off the site grid"
}
if {[$core yMin] % 420 != 0 || [$core dy] % [$site getHeight] != 0} {
  miss "core edges in y are off the row and track grid"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL" || [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] != 480
      || [lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0] != 420} {
    miss "$layer tracks are not at 0.48 by 0.42 um"
  }
}

# sram stack: wave buffers around the shared pin channel, the list below facing the merge logic
set stack {}
foreach name {u_wave_buffer0 u_wave_buffer1 u_cand_list} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram && [string match *${name}* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    miss "[llength $found] instances of $sram match $name"
    continue
  }
  dict set stack $name [lindex $found 0]
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set above 0
  set below 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] + [$pin yMax] > [$box yMin] + [$box yMax]} {
      incr above
    } else {
      incr below
    }
  }
  if {$above == 0} {
    return south
  }
  if {$below == 0} {
    return north
  }
  return mixed
}
if {[dict size $stack] == 3} {
  set wave0 [[dict get $stack u_wave_buffer0] getBBox]
  set wave1 [[dict get $stack u_wave_buffer1] getBBox]
  set list [[dict get $stack u_cand_list] getBBox]
  foreach {name side} {u_wave_buffer0 south u_wave_buffer1 north u_cand_list south} {
    set found [pin_side [dict get $stack $name]]
    if {$found ne $side} {
      miss "$name has its pins facing $found, not $side"
    }
  }
  if {[$core yMax] - [$wave0 yMax] >= [$site getHeight]} {
    miss "u_wave_buffer0 is not at the north edge of the core"
  }
  foreach name {u_wave_buffer0 u_wave_buffer1 u_cand_list} {
    set box [[dict get $stack $name] getBBox]
    if {[$core xMax] - [$box xMax] >= [$site getWidth] || [$box xMin] != [$wave0 xMin]} {
      miss "$name is not in the stack at the east edge of the core"
    }
  }
  set channel [um [expr {[$wave0 yMin] - [$wave1 yMax]}]]
  if {$channel < $pin_channel || $channel > $pin_channel + 2 * [um [$site getHeight]]} {
    miss [format "the pin channel between the wave buffers is %.2f um, target %.0f um" $channel $pin_channel]
  }
  if {[um [expr {[$wave1 yMin] - [$list yMax]}]] < 2 * $halo} {
    miss "u_cand_list is not below u_wave_buffer1 with room for both halos"
  }
}

# keep-outs
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL" || [um [$halo_box xMin]] < $halo || [um [$halo_box yMin]] < $halo
      || [um [$halo_box xMax]] < $halo || [um [$halo_box yMax]] < $halo} {
    miss "[$inst getName] has no halo of $halo um"
  }
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc distance {box keepout} {
  lassign $keepout x0 y0 x1 y1
  set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
  set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
  return [expr {hypot($dx, $dy)}]
}
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keepout $keepouts {
    if {[distance [$inst getBBox] $keepout] == 0} {
      incr crowded
    }
  }
}
if {$crowded > 0} {
  miss "$crowded cells sit inside an SRAM halo"
}
set delay_line [delay_line_cells]
if {[llength $delay_line] == 0} {
  miss "no cell matches the delay-line pattern $delay_line_pattern"
}

# repeaters that repair puts on the nets into the delay lines may sit anywhere
set near 0
foreach inst $delay_line {
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    continue
  }
  foreach keepout $keepouts {
    if {[um [distance [$inst getBBox] $keepout]] < $delay_line_clearance} {
      incr near
    }
  }
}
if {$near > 0} {
  miss "$near delay-line cells lie within $delay_line_clearance um of an SRAM halo"
}
set fence [$block findRegion delay_lines]
if {$fence eq "NULL"} {
  miss "the delay-line fence is missing"
} else {
  foreach box [$fence getBoundaries] {
    foreach keepout $keepouts {
      if {[um [distance $box $keepout]] < $delay_line_clearance} {
        miss "the delay-line fence reaches within $delay_line_clearance um of an SRAM halo"
      }
    }
  }
}

# pins
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set stack_west [expr {[dict exists $stack u_cand_list] ? [[[dict get $stack u_cand_list] getBBox] xMin] - round($halo * $dbu) : [$die xMax]}]
set top_routing_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          miss "supply pin $name is not on TopMetal1"
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1} {
    miss "$name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $top_routing_level} {
    miss "$name is on [$layer getName], above $top_signal_layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^adc_data\[(\d+)\]$} $name -> bit] && $bit >= 16} {
    set place [expr {[$box yMin] == [$die yMin] && $x > $middle ? "" : "the south edge under channel 1"}]
  } elseif {[string match adc_* $name]} {
    set place [expr {[$box yMin] == [$die yMin] && $x < $middle ? "" : "the south edge under channel 0"}]
  } else {
    set place [expr {[$box yMax] == [$die yMax] && [$box xMax] < $stack_west ? "" : "the north edge west of the SRAM stack"}]
  }
  if {$place ne ""} {
    miss "$name is not on $place"
  }
}

# routing layers
if {[$block getMaxRoutingLayer] != $top_routing_level} {
  miss "signal routing is not limited to $top_signal_layer"
}

# scan chains
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}
set flops {}
set spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[is_spare $inst]} {
    incr spares
  } else {
    dict set flops $inst 0
  }
}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is missing"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set last ""
  while {[llength $loads] == 1 && [string match *dbInst [lindex $loads 0]]} {
    set inst [lindex $loads 0]
    if {[dict get $flops $inst] != 0} {
      miss "chain $chain loops back at [$inst getName]"
      break
    }
    dict set flops $inst 1
    incr length
    set last $inst
    set output [$inst findITerm Q]
    set loads [expr {[$output getNet] eq "NULL" ? {} : [scan_loads [$output getNet]]}]
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getName] ne "scan_out\[$chain\]"} {
    miss "chain $chain breaks after $length flip-flops"
  } elseif {$last ne "" && [string match $synchronizer_pattern [$last getName]]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
  }
  incr chained $length
  puts "chain $chain holds $length flip-flops"
}
if {$chained != [dict size $flops]} {
  miss "[expr {[dict size $flops] - $chained}] of [dict size $flops] scan flip-flops are in no chain"
}
puts "$spares spare flip-flops left out"
foreach inst [dict keys $flops] {
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set driver [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $driver
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    miss "[$inst getName] does not shift on scan_en"
  }
}

puts [format "utilization %.1f%% placed, core %.2f x %.2f um, %d misses" \
  [expr {100 * $placed}] [um [$core dx]] [um [$core dy]] $misses]
if {$misses > 0} {
  exit 1
}
