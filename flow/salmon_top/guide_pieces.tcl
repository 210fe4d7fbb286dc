# The detailed router's later passes, once few violations are left, can work on tiles cut from the global-route
# guides of the nets in those violations, merged where guides of one direction overlap (the "guides tiles"
# iteration). In the top's strip above the partitions, where the long nets between the partitions and the
# strip's logic run side by side, such a tile ran 3,902 by 43 um (run 32), and the design-rule set-up of that
# tile, whose supply rails carry every cell's and decap's supply fingers along its whole length, made no progress
# for over an hour in run 32, and trial 33a stalled at the same step. Cut into pieces of at most three global-route
# cells, the guides cover the same cells and that iteration's tiles stay short: on trial 33a's stalled session
# it ended at no violation and the whole session took 4 minutes. The trunks keep their own guides (cut_trunk_guides).

# every guide of a net off the clock rule that runs longer than $gcells cells of the global-route grid is cut
# at multiples of that length from the grid's origin; the pieces keep the guide's layers and flags
proc split_guides {gcells} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  lassign [$grid getGridX] x0 x1
  lassign [$grid getGridY] y0 y1
  set step_x [expr {($x1 - $x0) * $gcells}]
  set step_y [expr {($y1 - $y0) * $gcells}]
  set nets 0
  set pieces 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set guides {}
    set long 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set entry [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] [$guide isJumper] \
        [$guide isConnectedToTerm]]
      set lo_x [$box xMin]
      set lo_y [$box yMin]
      set hi_x [$box xMax]
      set hi_y [$box yMax]
      if {[$box dx] >= [$box dy] && [$box dx] > $step_x} {
        set long 1
        for {set x $lo_x} {$x < $hi_x} {set x $next} {
          set next [expr {min($hi_x, ($x - $x0) / $step_x * $step_x + $x0 + $step_x)}]
          lappend guides [concat $entry [list $x $lo_y $next $hi_y]]
        }
      } elseif {[$box dy] > [$box dx] && [$box dy] > $step_y} {
        set long 1
        for {set y $lo_y} {$y < $hi_y} {set y $next} {
          set next [expr {min($hi_y, ($y - $y0) / $step_y * $step_y + $y0 + $step_y)}]
          lappend guides [concat $entry [list $lo_x $y $hi_x $next]]
        }
      } else {
        lappend guides [concat $entry [list $lo_x $lo_y $hi_x $hi_y]]
      }
    }
    if {!$long} {
      continue
    }
    $net clearGuides
    foreach piece $guides {
      lassign $piece layer via congested jumper term gx0 gy0 gx1 gy1
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $gx0 $gy0 $gx1 $gy1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr nets
    incr pieces [llength $guides]
  }
  utl::info FLW 134 "guides of $nets nets cut into pieces of at most $gcells global-route cells, $pieces guides"
}

# route_held on guides cut short, since an incremental global route and the antenna repair draw long ones again
proc route_pieces {args} {
  split_guides 3
  route_held {*}$args
}

# the nets named in a router report, without the supply nets
proc violation_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set names {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      # split on blanks, not as a Tcl list, which would drop the backslashes of the names' escaped brackets
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $file
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 129 "$report names net $name, which the database does not hold"
    }
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}
