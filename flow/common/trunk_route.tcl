# Clock trunks are routed alone on Metal4 and Metal5 before any other net, with the layers below open only to
# the via stacks at their pins, and then held as fixed wiring while the rest is routed. Left to the detailed
# router among the other nets, a trunk takes Metal2 and Metal3 wherever that is shorter than two via stacks,
# because the router follows neither its guides nor the clock layer range.

# The nets on a clock rule that reach a port or a macro pin are edge nets. An SRAM's clock pin lies on Metal2
# among its signal pins, so a via stack can't start there.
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

# the wire's paths as a list of codes, and the wire written again from such a list with a given type
proc wire_ops {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list path [$decoder getLayer]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend ops [list path [$decoder getJunctionValue] [$decoder getLayer]]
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
  return $ops
}

proc write_wire {net ops type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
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

# a wire as lines of text by names, which another session reads back with read_wires
proc wire_text {net} {
  set decoder [odb::dbWireDecoder]
  set wire [$net getWire]
  $decoder begin $wire
  set pending {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
      lset pending end [concat [lindex $pending end] [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]]
      continue
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend pending [list path [[$decoder getLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend pending [list junction [$decoder getJunctionValue]]
    } elseif {$op == $odb::dbWireDecoder_SHORT} {
      lappend pending [list short [$decoder getJunctionValue] [[$decoder getLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend pending [list point {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend pending [list point {*}[lrange [$decoder getPoint_ext] 0 2]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend pending [list tech_via [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lappend pending [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] [$wire getData [expr {$id + 2}]] \
        [$wire getData [expr {$id + 3}]]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      lappend pending [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend pending [list bterm [[$decoder getBTerm] getName]]
    } else {
      utl::error FLW 105 "[$net getName]: wire code $op can't be written out"
    }
  }
  return $pending
}

# the router tells fixed wiring from its own by the type of the wire's paths
proc set_wire_type {net type} {
  if {[$net getWire] ne "NULL"} {
    write_wire $net [wire_ops $net] $type
  }
}

# A held net on the clock rule stands in as obstructions of its own shapes while the other nets are routed, and
# its wire and guides are put back afterwards. The router reads a wire's width from its layer and skips the
# rule, so a fixed wire of double width would be taken for a narrow one and other nets placed 0.1 um too close.
proc hold_net {net} {
  global held
  set block [ord::get_db_block]
  set wire [$net getWire]
  set ops [wire_ops $net]
  set blocks {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          utl::error FLW 107 "[$net getName]: a via of the block can't be held"
        }
        set point [$path_shape cget -point]
        foreach box [$via getBoxes] {
          lappend blocks [odb::dbObstruction_create $block [$box getTechLayer] [expr {[$point x] + [$box xMin]}] \
            [expr {[$point y] + [$box yMin]}] [expr {[$point x] + [$box xMax]}] [expr {[$point y] + [$box yMax]}]]
        }
      } else {
        lappend blocks [odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }

  # patches sit at the last point on the layer the path has reached
  set layer ""
  foreach op $ops {
    set values [lassign $op kind]
    switch $kind {
      path { set layer [lindex $values end] }
      short - vwire { set layer [lindex $values 1] }
      point { lassign $values x y }
      tech_via {
        set via [lindex $values 0]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      rect {
        lassign $values x0 y0 x1 y1
        lappend blocks [odb::dbObstruction_create $block $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
          [expr {$y + $y1}]]
      }
    }
  }

  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  $net clearGuides
  odb::dbWire_destroy $wire
  dict set held [$net getName] [list $ops $blocks $guides]
}

proc release_held {} {
  global held
  if {![info exists held]} {
    return
  }
  set block [ord::get_db_block]
  dict for {name entry} $held {
    lassign $entry ops blocks guides
    foreach obstruction $blocks {
      odb::dbObstruction_destroy $obstruction
    }
    set net [$block findNet $name]
    write_wire $net $ops ROUTED
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
  set held {}
}

# Trunks without wires are routed alone in a session of their own, with every other wire held, every other
# guide set aside and Metal4 and Metal5 as the routing layers, and their wires are read back here. All trunks
# are then held for the router's next call, and release_trunks puts them back. The router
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
      if {![dict exists $free [$net getName]] && [$net getWire] ne "NULL"} {
        hold_net $net
      }
    }
  }
}

proc route_alone {mode names base {route_args {}}} {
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
  set ::env(TRUNK_ARGS) $route_args
  # a session that has not ended within an hour fails the stage instead of holding the flow: in run 32 one worker
  # of the router's guides-tiles pass, whose box ran 3,900 um along the top's strip, made no progress for an hour
  if {[catch {exec timeout 3600 openroad -threads [ord::thread_count] -exit -no_init -log $base.log \
                flow/common/trunk_alone.tcl > $base.out 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
      utl::error FLW 128 "the router's session $base.log did not end within an hour"
    }
    return -options $options $message
  }
  file delete $base.odb

  set wires [open $base.wires]
  while {[gets $wires line] >= 0} {
    set values [lassign $line kind]
    switch $kind {
      net {
        set net [$block findNet [lindex $values 0]]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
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
  if {$mode eq "rest"} {
    return {}
  }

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

# The detailed router reads the design at its first call in a session; a later call in the same session takes
# up changed instances and nets but neither new obstructions nor removed ones (OpenROAD's detailed router,
# io::Parser::updateDesign). Trunks held after that first call therefore stood in its view only with the
# shapes held for the first call: in run 23 the top's ECO gave a trunk an antenna diode after that call, and
# the router drew net10476 across the trunk's new via stack to the diode and reported no violation. So the
# first routing of the other nets in a session runs in it, and every later one in a session of its own on the
# database as it stands, whose changed wires are read back here.
proc route_held {args} {
  global router_read
  if {![info exists router_read]} {
    set router_read 1
    detailed_route {*}$args
    return
  }
  set drc [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  if {[lsearch -exact $args -output_drc] < 0 || $drc eq ""} {
    utl::error FLW 111 "route_held needs -output_drc"
  }
  route_alone rest {} [file rootname $drc]_rest $args
}

proc layer_rule {names} {
  if {[llength $names] == 0} {
    return {}
  }
  lassign $names rule layer
  return [list [[[ord::get_db_block] findNonDefaultRule $rule] getLayerRule [[ord::get_db_tech] findLayer $layer]]]
}

proc release_trunks {} {
  release_held
}
