set_thread_count 8

set build build/salmon_part
if {[info exists ::env(PART_BUILD)]} {
  set build $::env(PART_BUILD)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc_file constraints/salmon_part.sdc
if {[info exists ::env(PART_SDC)]} {
  set sdc_file $::env(PART_SDC)
}

# floorplan targets
set utilization 0.52
set aspect 1.5
set halo 10.0
set pin_channel 80.0
set delay_line_clearance 60.0
set delay_line_pattern *u_delay_line*
set delay_line_density 0.5
set synchronizer_pattern *stage1_q*
set top_signal_layer Metal5
set chain_count 4
# sites of padding each side of a clock cell (specification, clock distribution)
set clock_padding 2

proc read_libraries {} {
  global platform sram sram_dir
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# a name that matches nothing is only a warning in the timer, so it is made fatal here
proc read_constraints {} {
  global sdc_file
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$sdc_file: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.?$} $log]
  if {$unmatched > 0} {
    utl::error FLW 2 "$sdc_file: $unmatched names match nothing"
  }
}

proc load_stage {odb} {
  global platform
  read_libraries
  read_db $odb
  read_constraints
  source $platform/setRC.tcl
}

proc check_constrained {} {
  if {![check_setup -verbose]} {
    utl::error FLW 3 "check_setup found unconstrained or unclocked paths"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 4 "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      utl::error FLW 6 "macro $name is off the site and row grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 7 "macro $name overlaps [$other getName]"
      }
    }
  }
}

proc check_supply_pins {} {
  set misses 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $kind]} {
        utl::warn FLW 8 "[$inst getName]/[[$iterm getMTerm] getName] is not on the [dict get {POWER VDD GROUND VSS} $kind] grid"
        incr misses
      }
    }
  }
  if {$misses > 0} {
    utl::error FLW 9 "$misses supply pins are not on the grid"
  }
}

# delay-line registers and the selector logic in front of their data inputs
proc delay_line_cells {} {
  global delay_line_pattern
  set found {}
  set front {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $delay_line_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set found $inst 1
      lappend front $inst
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $found $source]} {
            continue
          }
          set master [$source getMaster]
          if {[$master isSequential] || [$master isBlock] || [string match sg13g2_tie* [$master getName]]} {
            continue
          }
          dict set found $source 1
          lappend next $source
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# only new and resized cells move in an ECO, so that the wires of the others stay valid
proc lock_cells {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $before
}

proc place_new_cells {before} {
  global clock_padding
  set block [ord::get_db_block]
  set group [$block findGroup delay_lines]
  set band_top [[lindex [[$block findRegion delay_lines] getBoundaries] 0] yMax]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] <= $band_top} {
      $group addInst $inst
    }
  }
  pad_clock_cells $clock_padding
  legalize_among_decaps
  pad_clock_cells 0
}

# nets whose pins were added or moved lose their wires and are routed again, and the cells are released once
# the global router has taken its changes, which would otherwise touch every net
proc route_moved_nets {before} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 65 "[dict size $touched] nets routed again"
  global_route -end_incremental
  cut_trunk_guides
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
