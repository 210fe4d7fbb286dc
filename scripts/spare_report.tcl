source flow/common/spare_plan.tcl

# farthest distance in um from a placed cell of the spare area to the nearest spare of each type; the
# specification derives them from the pitch, the area's edges and the clusters moved into free spots
set spare_bound {salmon_part 220 salmon_top 420}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc farthest {cells targets limit} {
  set worst -1
  set worst_cell ""
  set over 0
  foreach {inst x y} $cells {
    set nearest ""
    foreach {tx ty} $targets {
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $limit} {
      incr over
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $inst
    }
  }
  return [list $worst $worst_cell $over]
}

if {[catch {
  read_db $::env(SPARE_DB)
  set block [ord::get_db_block]
  set level [$block getName]
  set dbu [$block getDbUnitsPerMicron]
  if {![dict exists $spare_bound $level]} {
    error "no bound for $level"
  }
  set bound [dict get $spare_bound $level]
  set points [spare_points $block]
  lassign [spare_area $block] x0 y0 x1 y1

  set failures {}
  set kinds {}
  foreach {master count} $spare_mix {
    lappend kinds [regsub {_[0-9]+$} [regsub {^sg13g2_} $master {}] {}]
  }

  # clusters against the mix
  puts "[format %-14s cluster] [join [lmap kind $kinds {format %6s $kind}] { }]"
  set found [dict create]
  foreach point $points {
    set cluster [lindex $point 0]
    set held {}
    set short {}
    foreach {master count} $spare_mix kind $kinds {
      set have 0
      for {set k 0} {$k < $count} {incr k} {
        set spare [$block findInst ${cluster}_${kind}_$k]
        if {$spare ne "NULL" && [[$spare getMaster] getName] eq $master && [$spare isPlaced]} {
          incr have
          dict lappend found $kind $spare
        }
      }
      lappend held $have
      if {$have < $count} {
        lappend short "$have of $count $master"
      }
    }
    puts "[format %-14s $cluster] [join [lmap have $held {format %6d $have}] { }]"
    if {[tcl::mathop::+ {*}$held] == 0} {
      lappend failures "cluster $cluster missing"
    } elseif {[llength $short] > 0} {
      lappend failures "cluster $cluster short: [join $short {, }]"
    }
  }

  # every input but a flip-flop's clock on a net of its own tie cell
  dict for {kind spares} $found {
    foreach spare $spares {
      set name [$spare getName]
      foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend failures "$name/$pin is not connected"
          continue
        }
        set drivers {}
        set others 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getMaster]
          } elseif {[$other getInst] ne $spare} {
            incr others
          }
        }
        if {$pin eq $spare_clock_pin} {
          if {[llength $drivers] == 0 && [llength [$net getBTerms]] == 0} {
            lappend failures "$name/$pin is on [$net getName], which nothing drives"
          }
        } elseif {[llength $drivers] != 1 || [[lindex $drivers 0] getName] ne $spare_tie || $others > 0} {
          lappend failures "$name/$pin is on [$net getName], which is not driven by a $spare_tie of its own"
        }
      }
    }
  }

  # cells that may need a spare, inside and outside the spare area
  set inside {}
  set outside {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]
        || [string match $spare_prefix* [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    lassign [centre $inst] x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend inside $inst $x $y
    } else {
      lappend outside $inst $x $y
    }
  }

  # distance to the nearest spare of each type
  puts "[llength $points] clusters, [expr {[llength $inside] / 3}] cells in the spare area, [expr {[llength $outside] / 3}] outside it"
  foreach kind $kinds {
    if {![dict exists $found $kind]} {
      lappend failures "no spare $kind in the layout"
      continue
    }
    set targets [concat {*}[lmap spare [dict get $found $kind] {centre $spare}]]
    lassign [farthest $inside $targets [expr {$bound * $dbu}]] distance cell over
    set distance [expr {$distance / double($dbu)}]
    lassign [centre $cell] x y
    puts [format "%-8s %4d spares, farthest %s at (%.2f, %.2f) %.1f um from the nearest, %d cells over the bound of %s um" \
      $kind [expr {[llength $targets] / 2}] [$cell getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance \
      $over $bound]
    if {$over > 0} {
      lappend failures [format "%s: %d cells over the bound of %s um, the farthest %s at %.1f um" $kind $over $bound \
        [$cell getName] $distance]
    }
    if {[llength $outside] > 0} {
      lassign [farthest $outside $targets 0] distance cell
      puts [format "%-8s outside the spare area, farthest %s %.1f um from the nearest (information)" $kind \
        [$cell getName] [expr {$distance / double($dbu)}]]
    }
  }

  foreach failure $failures {
    puts "SPARE FAIL $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "SPARE PASS"
} error]} {
  puts "SPARE FAIL cannot report: $error"
  exit 1
}
