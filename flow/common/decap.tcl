# Decap cells go into the gaps of the rows once the cells have their last places before detailed routing, so
# that the router sees their Metal1 as it sees any cell's. Each gap keeps room at both ends for the later
# stages' diodes, hold delay cells and buffers, and clock cells keep their padding. Within the clearance of a
# macro, where the SRAM pin buffers go, the decaps stand in short runs with wide gaps between them. The decaps
# are FIRM, so that no later legalization moves them under routed wires.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set plain_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc place_decaps {end_sites run_sites hole_sites clock_sites macro_clearance {sparse_run 8} {sparse_hole 40}} {
  global decap_cells
  set block [ord::get_db_block]

  # names new in the block, since a refill follows the first placement, and a clearing may have taken out
  # any decap of an earlier round, the first one too
  set prefix decap_
  set round -1
  foreach inst [$block getInsts] {
    if {[regexp {^decap_(refill(\d+)_)?\d+$} [$inst getName] -> - used]} {
      set round [expr {max($round, $used eq "" ? 0 : $used)}]
    }
  }
  if {$round >= 0} {
    set prefix decap_refill[expr {$round + 1}]_
  }
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($macro_clearance * $dbu)}]
  set masters {}
  foreach name $decap_cells {
    set master [[ord::get_db] findMaster $name]
    dict set masters $name $master
  }

  # cells on a clock rule net keep their padding free
  set clock_cells {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      foreach iterm [$net getITerms] {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }

  # what takes sites: cells with their padding, macros with their halo, hard blockages; the clearance
  # around each macro is kept apart
  set obstacles {}
  set clearances {}
  set decaps {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set grow 0
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set grow [expr {max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
      }
      lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] 0]
      set grow [expr {$grow + $clearance}]
      lappend clearances [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] 0]
    } elseif {[[$inst getMaster] getName] in $decap_cells} {
      lappend decaps $inst
    } else {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict exists $clock_cells [$inst getName]]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
  }

  # obstacles and clearances by row, as site intervals
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set base [[$block getCoreArea] yMin]
  set by_index {}
  foreach row $rows {
    dict set by_row $row {}
    dict set clear_by_row $row {}
    dict lappend by_index [expr {([[$row getBBox] yMin] - $base) / $row_height}] $row
  }
  foreach {list_name boxes} [list by_row $obstacles clear_by_row $clearances] {
    foreach obstacle $boxes {
      lassign $obstacle x0 y0 x1 y1 clock
      set low [expr {int(floor(($y0 - $base) / double($row_height)))}]
      set high [expr {int(ceil(($y1 - $base) / double($row_height))) - 1}]
      for {set index $low} {$index <= $high} {incr index} {
        if {![dict exists $by_index $index]} {
          continue
        }
        foreach row [dict get $by_index $index] {
          set box [$row getBBox]
          if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
            continue
          }
          set spacing [$row getSpacing]
          set first [expr {int(floor(($x0 - [$box xMin]) / double($spacing)))}]
          set last [expr {int(ceil(($x1 - [$box xMin]) / double($spacing)))}]
          if {$clock} {
            incr first -$clock_sites
            incr last $clock_sites
          }
          dict lappend $list_name $row [list $first $last]
        }
      }
    }
  }

  # the sites of the decaps already placed, which a refill keeps to the first placement's pattern
  # by position, since the rows that a macro cuts share their height
  array set filled {}
  set spacing [[lindex $rows 0] getSpacing]
  foreach inst $decaps {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $spacing} {
      set filled([$box yMin],$x) 1
    }
  }

  # a decap inside a fence joins the fence's group
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
      foreach box [$region getBoundaries] {
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # each gap less its ends, filled with the widest decaps first, in short runs within a clearance
  set count 0
  set sites_used 0
  set sites_free 0
  foreach row $rows {
    set box [$row getBBox]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    set taken [lsort -integer -index 0 [dict get $by_row $row]]
    set cleared [dict get $clear_by_row $row]
    set edge 0
    lappend taken [list $sites $sites]
    foreach interval $taken {
      lassign $interval first last
      set gap_start [expr {max($edge, 0)}]
      set gap_end [expr {min($first, $sites)}]
      if {$gap_end > $gap_start} {
        incr sites_free [expr {$gap_end - $gap_start}]
        set site [expr {$gap_start + $end_sites}]
        set end [expr {$gap_end - $end_sites}]
        while {$site < $end} {
          set length $run_sites
          set hole $hole_sites
          foreach zone $cleared {
            if {[lindex $zone 0] < $site + $run_sites && [lindex $zone 1] > $site} {
              set length $sparse_run
              set hole $sparse_hole
            }
          }
          set run_end [expr {min($end, $site + $length)}]
          foreach name $decap_cells {
            set master [dict get $masters $name]
            set width [expr {[$master getWidth] / $spacing}]
            while {$site + $width <= $run_end} {
              set occupied 0
              for {set other $site} {$other < $site + $width} {incr other} {
                if {[info exists filled([$box yMin],[expr {[$box xMin] + $other * $spacing}])]} {
                  set occupied 1
                }
              }
              if {$occupied} {
                incr site $width
                continue
              }
              set inst [odb::dbInst_create $block $master $prefix$count]
              if {$inst eq "NULL"} {
                utl::error FLW 145 "decap $prefix$count can't be created"
              }
              $inst setOrient [$row getOrient]
              $inst setLocation [expr {[$box xMin] + $site * $spacing}] [$box yMin]
              $inst setPlacementStatus FIRM
              foreach fence $fences {
                lassign $fence group x0 y0 x1 y1
                if {[[$inst getBBox] xMin] >= $x0 && [[$inst getBBox] xMax] <= $x1 \
                  && [[$inst getBBox] yMin] >= $y0 && [[$inst getBBox] yMax] <= $y1} {
                  $group addInst $inst
                }
              }
              incr count
              incr site $width
              incr sites_used $width
            }
          }
          set site [expr {$run_end + $hole}]
        }
      }
      set edge [expr {max($edge, $last)}]
    }
  }
  utl::info FLW 120 [format "%d decap cells in %.1f%% of the free sites" $count [expr {100.0 * $sites_used / max($sites_free, 1)}]]
  return $count
}

# Strap tiles: the pitch and origin of the VDD straps on the highest layer in each direction, without the
# straps over macros, as {vertical_layer x_origin x_pitch horizontal_layer y_origin y_pitch} in database units.
proc strap_tiles {block} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set straps {vertical {} horizontal {}}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set over 0
      foreach macro $macros {
        if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
          set over 1
        }
      }
      if {!$over} {
        set layer [$box getTechLayer]
        set direction [expr {[$box getDY] > [$box getDX] ? "vertical" : "horizontal"}]
        dict lappend straps $direction [list [$layer getRoutingLevel] [$layer getName] [expr {$direction eq "vertical" ? $x : $y}]]
      }
    }
  }
  set grid {}
  foreach direction {vertical horizontal} {
    set found [dict get $straps $direction]
    if {[llength $found] < 2} {
      error "fewer than two $direction VDD straps outside the macros"
    }
    set layer [lindex [lsort -integer -index 0 $found] end 1]
    set centres {}
    foreach strap $found {
      if {[lindex $strap 1] eq $layer} {
        lappend centres [lindex $strap 2]
      }
    }
    set centres [lsort -integer -unique $centres]
    set steps {}
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
      dict incr steps [expr {$b - $a}]
    }
    set pitch [lindex [lsort -integer -stride 2 -index 1 $steps] end-1]
    set low [expr {$direction eq "vertical" ? [$core xMin] : [$core yMin]}]
    set origin [expr {[lindex $centres 0] - $pitch * (([lindex $centres 0] - $low + $pitch - 1) / $pitch)}]
    lappend grid $layer $origin $pitch
  }
  return $grid
}
# One decap in every strap tile beside a macro, placed before global placement, because the placer can pack
# the rows under an SRAM's pin edge full, and such a tile then gets no decap in the gaps (run 32's trial: nine
# partition tiles under the SRAMs without a free site at global route). Each goes on the free site nearest the
# tile's centre, and later repairs leave these seeds in place. A fence keeps its own density and gets none,
# because seeds in the partition's delay-line band slowed its scan enable tree by 1.4 ns (run 32's trial).
proc seed_decaps {clearance} {
  set block [ord::get_db_block]
  lassign [strap_tiles $block] - x_origin x_pitch - y_origin y_pitch
  set master [[ord::get_db] findMaster sg13g2_decap_8]
  set width [$master getWidth]
  set placed {}
  # only fixed cells stand in a seed's way, because the others hold the scan stage's rough places, which the
  # placer replaces, and a tile without a seed can end with no decap
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set grow [expr {round($clearance * [$block getDbUnitsPerMicron])}]
  set zones {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set reach $grow
      if {$halo ne "NULL"} {
        set reach [expr {$reach + max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
      }
      lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spacing [$row getSpacing]
    set y [$box yMin]
    set fenced 0
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1
      if {$y >= $y0 && $y < $y1 && [$box xMin] < $x1 && [$box xMax] > $x0} {
        set fenced 1
      }
    }
    if {$fenced} {
      continue
    }
    set middle_y [expr {$y + [$box dy] / 2}]
    set tile_y [expr {($middle_y - $y_origin) / $y_pitch}]
    set centre_y [expr {$y_origin + $tile_y * $y_pitch + $y_pitch / 2}]
    set first [expr {([$box xMin] - $x_origin) / $x_pitch}]
    set last [expr {([$box xMax] - 1 - $x_origin) / $x_pitch}]
    for {set tile_x $first} {$tile_x <= $last} {incr tile_x} {
      set low [expr {max([$box xMin], $x_origin + $tile_x * $x_pitch)}]
      set high [expr {min([$box xMax], $x_origin + ($tile_x + 1) * $x_pitch) - $width}]
      set centre_x [expr {$x_origin + $tile_x * $x_pitch + $x_pitch / 2}]
      set x [expr {[$box xMin] + round(($centre_x - $width / 2 - [$box xMin]) / double($spacing)) * $spacing}]
      set x [expr {max($x, [$box xMin] + (($low - [$box xMin] + $spacing - 1) / $spacing) * $spacing)}]
      set x [expr {min($x, [$box xMin] + (($high - [$box xMin]) / $spacing) * $spacing)}]
      if {$x < $low || $x > $high} {
        continue
      }
      set tile_low [expr {$y_origin + $tile_y * $y_pitch}]
      set beside 0
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {$x0 < $x_origin + ($tile_x + 1) * $x_pitch && $x1 > $x_origin + $tile_x * $x_pitch \
          && $y0 < $tile_low + $y_pitch && $y1 > $tile_low} {
          set beside 1
        }
      }
      if {!$beside} {
        continue
      }
      set free 1
      foreach other $placed {
        lassign $other x0 y0 x1 y1
        if {$x0 < $x + $width && $x1 > $x && $y0 < $y + [$box dy] && $y1 > $y} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set distance [expr {abs($x + $width / 2 - $centre_x) + abs($middle_y - $centre_y)}]
      set tile "$tile_x $tile_y"
      if {![dict exists $best $tile] || $distance < [lindex [dict get $best $tile] 0]} {
        dict set best $tile [list $distance $row $x]
      }
    }
  }
  set seeds {}
  dict for {tile choice} $best {
    lassign $choice distance row x
    set inst [odb::dbInst_create $block $master decap_seed_[llength $seeds]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend seeds $inst
  }
  utl::info FLW 127 "[llength $seeds] decap seeds, one in each strap tile beside a macro"
  return $seeds
}

# plain fill out by name, since remove_fillers also takes the decaps, which are CORE SPACER as well
proc remove_plain_fill {} {
  global plain_fill_cells
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $plain_fill_cells} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc count_decaps {} {
  global decap_cells plain_fill_cells
  set decaps 0
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $decap_cells} {
      incr decaps
    } elseif {$name in $plain_fill_cells} {
      incr fill
    }
  }
  return [list $decaps $fill]
}

# A cell that a repair after the decaps adds or resizes takes the room of the decaps beside it in its own
# rows, so that legalization finds a place near its pins; the legalizer moves only PLACED cells.
proc clear_decaps {margin {rows_margin 0.0} {names {}} {any_status 0}} {
  global decap_cells
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set grow_rows [expr {round($rows_margin * [$block getDbUnitsPerMicron])}]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells && ![string match decap_seed_* [$inst getName]]} {
      dict lappend by_row [[$inst getBBox] yMin] $inst
    }
  }
  set cells {}
  if {[llength $names] > 0} {
    foreach name $names {
      lappend cells [$block findInst $name]
    }
  } else {
    set cells [$block getInsts]
  }
  set boxes {}
  foreach inst $cells {
    if {$inst ne "NULL" && ($any_status || [$inst getPlacementStatus] eq "PLACED") && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow_rows}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow_rows}]]
    }
  }
  set removed 0
  foreach box $boxes {
    lassign $box left bottom right top
    dict for {row decaps} $by_row {
      if {$row >= $top || $row + $height <= $bottom} {
        continue
      }
      set kept {}
      foreach decap $decaps {
        set decap_box [$decap getBBox]
        if {[$decap_box xMax] > $left && [$decap_box xMin] < $right} {
          odb::dbInst_destroy $decap
          incr removed
        } else {
          lappend kept $decap
        }
      }
      dict set by_row $row $kept
    }
  }
  utl::info FLW 121 "$removed decap cells taken out beside new and resized cells"
  return $removed
}

# Legalization of the new and resized cells among the decaps. A cell that finds no free site near the place
# that its repair gave it is legalized far away, at the end of a long wire (run 31's top: ECO buffers far
# from their drivers, 5.3 ns of slew), and hold cells stacked at one register bank can need more room than
# their own rows give. So each cell that fails, or lands more than 20 um from its place, goes back there, the
# decaps around it are taken out over a wider area, and legalization runs again. The legalizer's own bound on
# displacement is not used, because with it the legalizer can't place the band's region (DPL-0017).
proc legalize_among_decaps {{reach 20.0}} {
  set block [ord::get_db_block]
  set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set wanted {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      dict set wanted [$inst getName] [$inst getLocation]
    }
  }
  set names {}
  set tries {{3.0 0.0} {10.0 8.0} {30.0 30.0} {30.0 30.0}}
  set last [expr {[llength $tries] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $tries $index] margin rows_margin
    clear_decaps $margin $rows_margin $names
    utl::teeStringBegin
    set failed [catch {detailed_placement} message]
    set log [utl::teeStringEnd]
    set names {}
    if {$failed} {
      foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {
        lappend names $name
      }
      utl::warn FLW 122 "[llength $names] cells not legalized with decaps cleared $margin um beside them"
      if {[llength $names] == 0} {
        utl::error FLW 123 "the new cells can't be legalized among the decaps: $message"
      }
    } else {
      dict for {name location} $wanted {
        set inst [$block findInst $name]
        lassign $location x y
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x) + abs($y1 - $y) > $limit} {
          lappend names $name
        }
      }
      if {[llength $names] == 0} {
        break
      }
      utl::warn FLW 124 "[llength $names] cells legalized more than $reach um away with decaps cleared $margin um beside them"
      if {$index == $last} {
        break
      }
    }
    dict for {name location} $wanted {
      [$block findInst $name] setLocation {*}$location
    }
  }
  if {$failed} {
    utl::error FLW 123 "the new cells can't be legalized among the decaps: $message"
  }
  if {[llength $names] > 0} {
    utl::warn FLW 125 "[llength $names] cells stay more than $reach um from their places"
    foreach name [lrange $names 0 9] {
      lassign [dict get $wanted $name] x y
      lassign [[$block findInst $name] getLocation] x1 y1
      utl::info FLW 126 [format "%s moved %.1f um" $name [expr {(abs($x1 - $x) + abs($y1 - $y)) / double([$block getDbUnitsPerMicron])}]]
    }
  }

  # the room that no cell took is filled again, with the first placement's gaps and holes
  place_decaps 2 51 13 $::clock_padding 10.0
}

# A diode that the antenna repair adds goes beside the gate that it guards, so the decaps beside each gate
# that check_antennas names are taken out first.
proc clear_decaps_at_antennas {report} {
  check_antennas -report_file $report
  set names {}
  set file [open $report]
  foreach {line pin} [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $file]] {
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$inst ne ""} {
      dict set names $inst 1
    }
  }
  close $file
  if {[dict size $names] > 0} {
    clear_decaps 5.0 4.0 [dict keys $names] 1
  }
}
