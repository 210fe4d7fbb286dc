source flow/common/trunk_route.tcl
read_db $::env(TRUNK_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# rest: the other nets are routed around the held trunks, which stand in the database as obstructions, in a
# session whose router reads them at its first call; the wires it changed are written out
if {$::env(TRUNK_MODE) eq "rest"} {
  set before {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set before [$net getName] [wire_text $net]
    }
  }
  detailed_route {*}$::env(TRUNK_ARGS)
  set out [open $::env(TRUNK_WIRES) w]
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {[dict exists $before $name]} {
        utl::error FLW 109 "$name lost its wire in the router's session"
      }
      continue
    }
    set text [wire_text $net]
    if {![dict exists $before $name] || [dict get $before $name] ne $text} {
      puts $out [list net $name]
      puts $out [join $text \n]
      puts $out end
      incr changed
    }
  }
  close $out
  utl::info FLW 110 "$changed wires changed by the router"
  exit
}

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
  if {[$net getWire] eq "NULL"} {
    $net clearGuides
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    hold_net $net
  } else {
    set_wire_type $net FIXED
    $net clearGuides
  }
}

if {$::env(TRUNK_MODE) eq "trunks"} {
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  detailed_route -via_access_layer Metal3 -output_drc $::env(TRUNK_DRC) -verbose 1
} else {
  # Metal2 and Metal3 are blocked outside a window around each pin, which stays inside the trunk report's reach
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round(3.0 * $dbu)}]
  set windows {}
  foreach net [dict keys $routed] {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
        [expr {[$box yMax] + $grow}]]
    }
  }
  set die [$block getDieArea]
  set xs [list [$die xMin] [$die xMax]]
  foreach window $windows {
    lappend xs [lindex $window 0] [lindex $window 2]
  }
  set xs [lsort -integer -unique $xs]
  set blocks 0
  for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set open {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wx0 <= $x0 && $wx1 >= $x1} {
        lappend open [list $wy0 $wy1]
      }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $open] {
      lassign $span wy0 wy1
      if {$wy0 > $y} {
        foreach layer {Metal2 Metal3} {
          odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y $x1 $wy0
        }
        incr blocks
      }
      set y [expr {max($y, $wy1)}]
    }
    if {$y < [$die yMax]} {
      foreach layer {Metal2 Metal3} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y $x1 [$die yMax]
      }
      incr blocks
    }
  }
  utl::info FLW 106 "[llength $windows] pin windows, Metal2 and Metal3 blocked in $blocks pieces"
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $::env(TRUNK_DRC) -verbose 1
}

# the routed trunks' wires as text, which the stage that called this reads back
set out [open $::env(TRUNK_WIRES) w]
foreach net [dict keys $routed] {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 104 "trunk [$net getName] was not routed"
  }
  puts $out [list net [$net getName]]
  puts $out [join [wire_text $net] \n]
  puts $out end
}
close $out
