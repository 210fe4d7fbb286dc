source flow/common/trunk_guides.tcl

# The detailed router keeps a net neither to its guides nor to the clock layers, takes Metal2 or Metal3 between
# two nearby pins whenever that is shorter, and rips up trunks again while it repairs. So every detailed route
# runs in passes. Trunks without wires are routed first and alone: every other net is set aside as special (the
# router then treats its wires as fixed), and Metal2 and Metal3 are blocked everywhere but in a small window
# around each pin of those trunks. The rest is then routed with the trunks special in turn, and a last pass
# with the trunks free clears what the fixed trunks left. The router's pin access runs first, because it fails
# on special nets, and a special net keeps no guides, which the router would read as broken.
proc route_with_trunks {args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  pin_access

  set unrouted {}
  set trunks {}
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
      lappend others $net
    } else {
      lappend trunks $net
      if {[$net getWire] eq "NULL"} {
        lappend unrouted $net
      }
    }
  }

  if {[llength $unrouted] > 0} {
    set grow [expr {round(2.0 * $dbu)}]
    set windows {}
    foreach net $unrouted {
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
      }
    }
    set blockages {}
    foreach box [open_area_complement [$block getDieArea] $windows] {
      foreach name {Metal2 Metal3} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $name] {*}$box]
      }
    }
    set fixed [concat $others [lmap net $trunks {expr {[$net getWire] eq "NULL" ? [continue] : $net}}]]
    set saved [set_aside $fixed]
    utl::info FLW 91 "[llength $unrouted] trunks routed alone, [llength $blockages] blockages on Metal2 and Metal3"
    detailed_route -droute_end_iter 4 -no_pin_access -verbose 1
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    bring_back $fixed $saved
  }

  # the fixed trunks can leave conflicts with pins next to them, which only a last pass with the trunks free
  # clears; a session that stops early leaves that to the next one
  set saved [set_aside $trunks]
  if {"-droute_end_iter" in $args} {
    detailed_route {*}$args -no_pin_access
    bring_back $trunks $saved
    return
  }
  detailed_route {*}$args -droute_end_iter 4 -no_pin_access
  bring_back $trunks $saved
  set file [open [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    guide_trunk_wires
    utl::info FLW 93 "$markers router violations with the trunks fixed, routed again with the trunks free"
    detailed_route {*}$args -no_pin_access
  }
}

# rectangles that cover the die but the windows, row by row of the windows' own edges
proc open_area_complement {die windows} {
  set ys [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    lappend ys [expr {max($y0, [$die yMin])}] [expr {min($y1, [$die yMax])}]
  }
  set ys [lsort -integer -unique $ys]
  set boxes {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set bottom [lindex $ys $i]
    set top [lindex $ys [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$y0 < $top && $y1 > $bottom} {
        lappend spans [list $x0 $x1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend boxes [list $x $bottom $x0 $top]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend boxes [list $x $bottom [$die xMax] $top]
    }
  }
  return $boxes
}

proc set_aside {nets} {
  set saved {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
  }
  return $saved
}

proc bring_back {nets saved} {
  foreach net $nets {
    $net clearSpecial
  }
  foreach entry $saved {
    lassign $entry net layer via_layer x0 y0 x1 y1 congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

# guides over every routed shape of the trunks, so that the router keeps the wires that it reads
proc guide_trunk_wires {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set present {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict set present [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    set shapes [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $shapes begin [$net getWire]
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set corners [list [lindex $xs [cell_index $xs [$shape xMin]]] [lindex $ys [cell_index $ys [$shape yMin]]] \
          [lindex $xs [expr {[cell_index $xs [expr {[$shape xMax] - 1}]] + 1}]] \
          [lindex $ys [expr {[cell_index $ys [expr {[$shape yMax] - 1}]] + 1}]]]
        foreach name $layers {
          set layer [$tech findLayer $name]
          if {[$layer getType] eq "ROUTING" && ![dict exists $present [concat $name $corners]]} {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$corners] 0
            dict set present [concat $name $corners] 1
          }
        }
      }
    }
  }
}

# a diode on a trunk would stay unconnected while the trunk is fixed, so such a trunk loses its wires
proc repair_antennas_with_trunks {} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
