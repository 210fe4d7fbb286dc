source flow/common/spare_plan.tcl

# a spare carries the prefix and has every input but the clock on a net driven by a tie cell
proc is_spare {inst} {
  global spare_prefix spare_clock_pin
  if {![string match ${spare_prefix}* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $spare_clock_pin} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# once legalized, the clusters stay where they are through the tree and the repairs
proc fix_spares {} {
  global spare_prefix
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

proc place_spares {} {
  global spare_mix spare_tie spare_clock_pin spare_footprint
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set half_x [expr {round([lindex $spare_footprint 0] * $dbu)}]
  set half_y [expr {round([lindex $spare_footprint 1] * $dbu)}]
  set clock [$block findNet core_clk]
  if {$clock eq "NULL"} {
    utl::error FLW 76 "no core_clk net for the spare flip-flops"
  }
  foreach master [concat [dict keys $spare_mix] $spare_tie] {
    if {[$db findMaster $master] eq "NULL"} {
      utl::error FLW 77 "spare cell $master is not in the library"
    }
  }
  set tie_master [$db findMaster $spare_tie]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }

  # the delay-line fence, which only the partition has
  set group [$block findGroup delay_lines]
  if {$group ne "NULL"} {
    set band_top [[lindex [[$block findRegion delay_lines] getBoundaries] 0] yMax]
  }

  set clusters 0
  set gates {}
  set flops {}
  set ties {}
  set tie_nets {}
  set banded 0
  foreach point [spare_points $block] {
    lassign $point cluster x y
    incr clusters

    # each spare and its own tie as one unit
    # the tie's net is named apart from the tie, because a netlist keeps instances and nets in one name
    # space and every Verilog reader rejects the clash
    set units {}
    foreach {master count} $spare_mix {
      regsub {^sg13g2_(.*)_[0-9]+$} $master {\1} kind
      for {set k 0} {$k < $count} {incr k} {
        set name ${cluster}_${kind}_$k
        set spare [odb::dbInst_create $block [$db findMaster $master] $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set net [odb::dbNet_create $block ${name}_tie_lo]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [$spare getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
            $iterm connect $clock
          } else {
            $iterm connect $net
          }
        }
        if {[$spare findITerm $spare_clock_pin] eq "NULL"} {
          lappend gates $name
        } else {
          lappend flops $name
        }
        lappend ties ${name}_tie
        lappend tie_nets ${name}_tie_lo
        lappend units [list [expr {[[$spare getMaster] getWidth] + [$tie_master getWidth]}] $spare $tie]
      }
    }

    # the rows inside the footprint, each unit going to the emptiest row, widest first
    set rows {}
    set widths {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $y - $half_y && [$box yMax] <= $y + $half_y
          && [$box xMin] <= $x - $half_x && [$box xMax] >= $x + $half_x} {
        dict set rows $row {}
        dict set widths $row 0
      }
    }
    if {[dict size $rows] == 0} {
      utl::error FLW 78 "no row lies inside the footprint of $cluster"
    }
    foreach unit [lsort -integer -decreasing -index 0 $units] {
      set emptiest [lindex [lsort -integer -stride 2 -index 1 $widths] 0]
      dict lappend rows $emptiest {*}[lrange $unit 1 end]
      dict incr widths $emptiest [lindex $unit 0]
    }

    # side by side on the sites, centred on the cluster's point
    dict for {row cells} $rows {
      set width [dict get $widths $row]
      if {$width > 2 * $half_x} {
        utl::error FLW 79 "the cells of $cluster overrun its footprint"
      }
      set box [$row getBBox]
      set site [$row getSpacing]
      set left [expr {[$box xMin] + ($x - $width / 2 - [$box xMin]) / $site * $site}]
      foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
        if {$group ne "NULL" && [[$inst getBBox] yMax] <= $band_top} {
          $group addInst $inst
          incr banded
        }
      }
    }
  }

  # supplies first, because global_connect skips dont_touch cells
  global_connect

  # the resizer keeps off the gates, the ties and their nets, but not the flops, since the tree builder
  # can't connect a dont_touch flop's clock pin
  set_dont_touch [get_cells [concat $gates $ties]]
  set_dont_touch [get_nets $tie_nets]
  utl::info FLW 75 [format "%d spare clusters: %d gates, %d flip-flops, %d ties, %d cells in the delay-line band" \
    $clusters [llength $gates] [llength $flops] [llength $ties] $banded]
}
