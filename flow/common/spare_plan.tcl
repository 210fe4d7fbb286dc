# The spare-cell plan that the flow builds and scripts/spare_report.tcl checks: the cells of one cluster, the
# pitch of the clusters at each level, and the bound on the distance from any placed standard cell to the
# nearest spare of each type. The reasons are given in the specification's section on spare cells.

set spare_prefix spare_

# the kit's cells of one cluster and how many of each
set spare_mix {
  sg13g2_inv_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_8 1
  sg13g2_sdfrbp_1 2
}

# each input but a flip-flop's clock is tied low through a tie cell of its own
set spare_tie sg13g2_tielo
set spare_clock_pin CLK

# cluster pitch in um (x y) over the area where the level's clusters stand
set spare_pitch {salmon_part {128.0 108.0} salmon_top {320.0 150.0}}

# half the footprint of a cluster, in um, kept clear of macros, their halos and hard blockages
set spare_footprint {16.0 8.0}

# a macro's clearance around its outline where its halo is not set, in um
set spare_macro_clearance {salmon_part 10.0 salmon_top 4.0}

# the area of the clusters: the partition's whole core, and at the top the strip above the partitions
proc spare_area {block} {
  set core [$block getCoreArea]
  set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  if {[$block getName] eq "salmon_top"} {
    set floor [$core yMin]
    foreach inst [$block getInsts] {
      if {[string match salmon_part [[$inst getMaster] getName]]} {
        set floor [expr {max($floor, [[$inst getBBox] yMax])}]
      }
    }
    lset box 1 $floor
  }
  return $box
}

# boxes, in database units, that a cluster's footprint may not overlap
proc spare_obstacles {block} {
  global spare_macro_clearance
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round([dict get $spare_macro_clearance [$block getName]] * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set grow $clearance
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set grow [expr {$clearance + max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    }
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_fits {x y half_x half_y area obstacles} {
  lassign $area x0 y0 x1 y1
  if {$x - $half_x < $x0 || $x + $half_x > $x1 || $y - $half_y < $y0 || $y + $half_y > $y1} {
    return 0
  }
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x + $half_x > $bx0 && $x - $half_x < $bx1 && $y + $half_y > $by0 && $y - $half_y < $by1} {
      return 0
    }
  }
  return 1
}

# The cluster points of a level, {name x y} in database units, one in each cell of the level's pitch, centred
# in its area. A point whose footprint would overlap an obstacle moves to the nearest free spot in its own
# pitch cell, so that a channel between macros keeps its spares; a pitch cell with no free spot, or whose spot
# lies within half a pitch of a cluster already placed, has none.
proc spare_points {block} {
  global spare_pitch spare_footprint spare_prefix
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get $spare_pitch [$block getName]] pitch_x pitch_y
  lassign $spare_footprint half_x half_y
  set pitch_x [expr {round($pitch_x * $dbu)}]
  set pitch_y [expr {round($pitch_y * $dbu)}]
  set half_x [expr {round($half_x * $dbu)}]
  set half_y [expr {round($half_y * $dbu)}]
  set step [expr {round(4.0 * $dbu)}]
  set area [spare_area $block]
  lassign $area x0 y0 x1 y1
  set columns [expr {max(1, ($x1 - $x0) / $pitch_x)}]
  set rows [expr {max(1, ($y1 - $y0) / $pitch_y)}]
  set left [expr {$x0 + (($x1 - $x0) - ($columns - 1) * $pitch_x) / 2}]
  set bottom [expr {$y0 + (($y1 - $y0) - ($rows - 1) * $pitch_y) / 2}]
  set obstacles [spare_obstacles $block]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + $column * $pitch_x}]
      set y [expr {$bottom + $row * $pitch_y}]
      set best ""
      if {[spare_fits $x $y $half_x $half_y $area $obstacles]} {
        set best [list $x $y]
      } else {
        set best_distance ""
        for {set dx [expr {-$pitch_x / 2}]} {$dx <= $pitch_x / 2} {incr dx $step} {
          for {set dy [expr {-$pitch_y / 2}]} {$dy <= $pitch_y / 2} {incr dy $step} {
            set distance [expr {abs($dx) + abs($dy)}]
            if {($best_distance eq "" || $distance < $best_distance)
                && [spare_fits [expr {$x + $dx}] [expr {$y + $dy}] $half_x $half_y $area $obstacles]} {
              set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
              set best_distance $distance
            }
          }
        }
      }
      foreach point $points {
        if {$best ne "" && abs([lindex $point 1] - [lindex $best 0]) + abs([lindex $point 2] - [lindex $best 1]) < min($pitch_x, $pitch_y) / 2} {
          set best ""
        }
      }
      if {$best ne ""} {
        lappend points [list [format "%sx%02dy%02d" $spare_prefix $column $row] {*}$best]
      }
    }
  }
  return $points
}
