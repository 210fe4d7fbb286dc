# Decap cells go into the gaps of the rows once the cells have their last places before detailed routing, so
# that the router sees their Metal1 as it sees any cell's. Each gap keeps room at both ends for the later
# stages' diodes, hold delay cells and buffers, clock cells keep their padding, and no decap stands within the
# clearance of a macro, where the SRAM pin buffers go. The decaps are FIRM, so that no later legalization moves
# them under routed wires.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set plain_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc place_decaps {end_sites run_sites hole_sites clock_sites macro_clearance} {
  global decap_cells
  set block [ord::get_db_block]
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

  # what takes sites: cells with their padding, macros with their halo and clearance, hard blockages
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set grow $clearance
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set grow [expr {$grow + max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
      }
      lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] 0]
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

  # obstacles by row, as site intervals
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set base [[$block getCoreArea] yMin]
  set by_row {}
  set by_index {}
  foreach row $rows {
    dict set by_row $row {}
    dict lappend by_index [expr {([[$row getBBox] yMin] - $base) / $row_height}] $row
  }
  foreach obstacle $obstacles {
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
        dict lappend by_row $row [list $first $last]
      }
    }
  }

  # each gap less its ends, filled with the widest decaps first
  set count 0
  set sites_used 0
  set sites_free 0
  foreach row $rows {
    set box [$row getBBox]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    set taken [lsort -integer -index 0 [dict get $by_row $row]]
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
          set run_end [expr {min($end, $site + $run_sites)}]
          foreach name $decap_cells {
            set master [dict get $masters $name]
            set width [expr {[$master getWidth] / $spacing}]
            while {$site + $width <= $run_end} {
              set inst [odb::dbInst_create $block $master decap_$count]
              $inst setOrient [$row getOrient]
              $inst setLocation [expr {[$box xMin] + $site * $spacing}] [$box yMin]
              $inst setPlacementStatus FIRM
              incr count
              incr site $width
              incr sites_used $width
            }
          }
          set site [expr {$run_end + $hole_sites}]
        }
      }
      set edge [expr {max($edge, $last)}]
    }
  }
  utl::info FLW 120 [format "%d decap cells in %.1f%% of the free sites" $count [expr {100.0 * $sites_used / max($sites_free, 1)}]]
  return $count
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
proc clear_decaps {margin {rows_margin 0.0} {names {}}} {
  global decap_cells
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set grow_rows [expr {round($rows_margin * [$block getDbUnitsPerMicron])}]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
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
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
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

# Legalization of the new and resized cells among the decaps. Hold cells stacked at one register bank can
# need more room than their own rows give, so the decaps around each cell that fails are taken out over a
# wider area, and legalization runs again.
proc legalize_among_decaps {} {
  set names {}
  foreach margin {3.0 10.0 30.0} rows_margin {0.0 8.0 30.0} {
    clear_decaps $margin $rows_margin $names
    utl::teeStringBegin
    set failed [catch {detailed_placement} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names {}
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {
      lappend names $name
    }
    utl::warn FLW 122 "[llength $names] cells not legalized with decaps cleared $margin um beside them"
    if {[llength $names] == 0} {
      break
    }
  }
  utl::error FLW 123 "the new cells can't be legalized among the decaps: $message"
}
