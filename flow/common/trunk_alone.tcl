source flow/common/trunk_route.tcl
read_db $::env(TRUNK_IN)
set block [ord::get_db_block]

set nets [open $::env(TRUNK_NETS)]
set routed {}
foreach name [split [string trim [read $nets]] \n] {
  dict set routed [$block findNet $name] 1
}
close $nets

# every other wire is held and every other guide set aside
foreach net [$block getNets] {
  if {[dict exists $routed $net] || [$net isSpecial]} {
    continue
  }
  set_wire_type $net FIXED
  $net clearGuides
}

set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route -via_access_layer Metal3 -output_drc $::env(TRUNK_DRC) -verbose 1

# the routed trunks' wires as text, which the stage that called this reads back
set out [open $::env(TRUNK_WIRES) w]
foreach net [dict keys $routed] {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 104 "trunk [$net getName] was not routed"
  }
  puts $out [list net [$net getName]]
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
    } else {
      utl::error FLW 105 "trunk [$net getName]: wire code $op can't be written out"
    }
  }
  foreach line $pending {
    puts $out $line
  }
  puts $out end
}
close $out
