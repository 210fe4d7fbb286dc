# Clock trunks are routed alone on Metal4 and Metal5 before any other net, with the layers below open only to
# the via stacks at their pins, and then held as fixed wiring while the rest is routed. Left to the detailed
# router among the other nets, a trunk takes Metal2 and Metal3 wherever that is shorter than two via stacks,
# because the router follows neither its guides nor the clock layer range.

# The nets on a clock rule that reach a port or a macro pin are edge nets. Those pins lie on Metal2 among
# signal pins, the partition's clock pins with Metal4 pins stacked above them, so a via stack can't start there.
proc clock_rule_nets {edge} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set at_edge [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set at_edge 1
      }
    }
    if {$at_edge == $edge} {
      lappend found $net
    }
  }
  return $found
}

proc trunk_nets {} {
  return [clock_rule_nets 0]
}

proc edge_nets {} {
  return [clock_rule_nets 1]
}

# every cell on a clock rule net is padded while it is legalized, so that the via stack from each of its
# clock pins to Metal4 lands clear of its neighbours' pins (specification, clock distribution); the padding is
# set back to 0 after each legalization, because the placement check would read it as a rule
proc pad_clock_cells {sites} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  set_placement_padding -instances [get_cells [dict keys $cells]] -left $sites -right $sites
  if {$sites > 0} {
    utl::info FLW 100 "[dict size $cells] clock cells padded by $sites sites each side"
  }
}

# number of pins on each trunk, to find the trunks that a repair has added a pin to
proc trunk_pins {} {
  set pins {}
  foreach net [concat [trunk_nets] [edge_nets]] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return $pins
}

proc unroute_changed_trunks {before} {
  set block [ord::get_db_block]
  set changed 0
  foreach net [concat [trunk_nets] [edge_nets]] {
    set name [$net getName]
    if {(![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]]) && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  return $changed
}

# the wire's paths are written again with another type, which is how the router tells fixed wiring from its own
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list path [$decoder getLayer]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend ops [list path [$decoder getJunctionValue]]
    } elseif {$op == $odb::dbWireDecoder_SHORT} {
      lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]]
    } elseif {$op == $odb::dbWireDecoder_VWIRE} {
      lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list point {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list point {*}[lrange [$decoder getPoint_ext] 0 2]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend ops [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list tech_via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # the decoder's rectangle call can't be reached from Tcl, so its four offsets are read from the wire
      set id [$decoder getJunctionId]
      lappend ops [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] [$wire getData [expr {$id + 2}]] \
        [$wire getData [expr {$id + 3}]]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend ops [list iterm [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend ops [list bterm [$decoder getBTerm]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend ops [list rule [$decoder getRule]]
    } else {
      utl::error FLW 101 "[$net getName]: wire code $op can't be written again"
    }
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set values [lassign [lindex $ops $i] kind]
    set rule {}
    if {$i + 1 < $count && [lindex $ops [expr {$i + 1}] 0] eq "rule"} {
      set rule [list [lindex $ops [expr {$i + 1}] 1]]
      incr i
    }
    switch $kind {
      path { $encoder newPath [lindex $values 0] $type {*}$rule }
      short { $encoder newPathShort {*}$values $type {*}$rule }
      vwire { $encoder newPathVirtualWire {*}$values $type {*}$rule }
      point { $encoder addPoint {*}$values }
      via { $encoder addVia {*}$values }
      tech_via { $encoder addTechVia {*}$values }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm {*}$values }
      bterm { $encoder addBTerm {*}$values }
      rule { utl::error FLW 102 "[$net getName]: a rule without a path" }
    }
  }
  $encoder end
}

# Trunks without wires are routed alone in a session of their own, with every other wire held, every other
# guide set aside and Metal4 and Metal5 as the routing layers, and their wires are read back here. The router
# keeps its layer range for the rest of a session, so the other nets can't be routed after it in the same one.
# Edge nets without wires follow in another session, on Metal2 to Metal5 with Metal2 and Metal3 blocked
# outside a window around each pin. Nets that a session leaves in a violation stay free for the next routing
# pass; every other trunk and edge net is held.
proc route_trunks {report} {
  set free {}
  set base [file rootname $report]
  foreach mode {trunks edges} nets [list [trunk_nets] [edge_nets]] {
    set names {}
    foreach net $nets {
      if {[$net getWire] eq "NULL"} {
        lappend names [$net getName]
      }
    }
    if {[llength $names] > 0} {
      set free [dict merge $free [route_alone $mode $names ${base}_$mode]]
    }
    foreach net $nets {
      if {![dict exists $free [$net getName]]} {
        set_wire_type $net FIXED
      }
    }
  }
}

proc route_alone {mode names base} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set list [open $base.nets w]
  puts $list [join $names \n]
  close $list
  write_db $base.odb
  set ::env(TRUNK_MODE) $mode
  set ::env(TRUNK_IN) $base.odb
  set ::env(TRUNK_NETS) $base.nets
  set ::env(TRUNK_WIRES) $base.wires
  set ::env(TRUNK_DRC) $base.rpt
  exec openroad -threads [ord::thread_count] -exit -no_init -log $base.log flow/common/trunk_alone.tcl > $base.out 2>@1
  file delete $base.odb

  set wires [open $base.wires]
  while {[gets $wires line] >= 0} {
    set values [lassign $line kind]
    switch $kind {
      net {
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create [$block findNet [lindex $values 0]]]
      }
      end { $encoder end }
      path {
        $encoder newPath [$tech findLayer [lindex $values 0]] ROUTED {*}[layer_rule [lrange $values 1 end]]
      }
      junction {
        $encoder newPath [lindex $values 0] ROUTED {*}[layer_rule [lrange $values 1 end]]
      }
      short {
        $encoder newPathShort [lindex $values 0] [$tech findLayer [lindex $values 1]] ROUTED \
          {*}[layer_rule [lrange $values 2 end]]
      }
      point { $encoder addPoint {*}$values }
      tech_via { $encoder addTechVia [$tech findVia [lindex $values 0]] }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $values 0]] }
    }
  }
  close $wires

  set free {}
  set drc [open $base.rpt]
  foreach line [split [read $drc] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name in $names} {
          dict set free $name 1
        }
      }
    }
  }
  close $drc
  utl::info FLW 103 "[llength $names] $mode routed alone, [dict size $free] of them left free"
  return $free
}

proc layer_rule {names} {
  if {[llength $names] == 0} {
    return {}
  }
  lassign $names rule layer
  return [list [[[ord::get_db_block] findNonDefaultRule $rule] getLayerRule [[ord::get_db_tech] findLayer $layer]]]
}

proc release_trunks {} {
  foreach net [concat [trunk_nets] [edge_nets]] {
    set_wire_type $net ROUTED
  }
}
