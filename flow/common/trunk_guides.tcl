# The global router treats the clock layer range as a preference, so trunk guides can run on Metal2 and
# Metal3 for several routing cells, and the detailed router follows them. Below Metal4, a trunk keeps
# its guides only in the routing cells that hold one of its pins; the rest move to Metal4 and Metal5.
proc cut_trunk_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set access_layers {Metal1 Metal2 Metal3}
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  set moved 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    incr nets

    # routing cells that hold a pin
    set pin_cells {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set pin_cells [list [cell_index $xs $x] [cell_index $ys $y]] 1
    }

    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] ni $access_layers} {
        continue
      }
      set box [$guide getBox]
      set x0 [cell_index $xs [$box xMin]]
      set x1 [cell_index $xs [expr {[$box xMax] - 1}]]
      set y0 [cell_index $ys [$box yMin]]
      set y1 [cell_index $ys [expr {[$box yMax] - 1}]]
      set outside 0
      for {set ix $x0} {$ix <= $x1} {incr ix} {
        for {set iy $y0} {$iy <= $y1} {incr iy} {
          if {![dict exists $pin_cells [list $ix $iy]]} {
            set outside 1
          }
        }
      }
      if {!$outside} {
        continue
      }
      set via_layer [$guide getViaLayer]
      set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $metal4 $metal5 $rect 0
      odb::dbGuide_create $net $metal5 $metal5 $rect 0
      for {set ix $x0} {$ix <= $x1} {incr ix} {
        for {set iy $y0} {$iy <= $y1} {incr iy} {
          if {[dict exists $pin_cells [list $ix $iy]]} {
            odb::dbGuide_create $net $layer $via_layer [cell_rect $xs $ys $ix $iy] 0
          }
        }
      }
      incr moved
    }

    # a via stack from each pin up to Metal4 in its own routing cell
    set present {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict set present [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    foreach cell [dict keys $pin_cells] {
      lassign $cell ix iy
      set rect [cell_rect $xs $ys $ix $iy]
      foreach name {Metal2 Metal3 Metal4} above {Metal3 Metal4 Metal5} {
        if {![dict exists $present [list $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
          odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $above] $rect 0
        }
      }
    }
  }
  utl::info FLW 90 "$moved trunk guides below Metal4 moved onto Metal4 and Metal5, $nets trunk nets"
}

proc cell_index {edges value} {
  set index 0
  for {set i 1} {$i < [llength $edges]} {incr i} {
    if {$value >= [lindex $edges $i]} {
      set index $i
    }
  }
  return [expr {min($index, [llength $edges] - 2)}]
}

proc cell_rect {xs ys ix iy} {
  return [odb::new_Rect [lindex $xs $ix] [lindex $ys $iy] [lindex $xs [expr {$ix + 1}]] [lindex $ys [expr {$iy + 1}]]]
}
