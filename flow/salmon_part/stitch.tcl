source flow/common/spares.tcl
set block [ord::get_db_block]

# spares stay off the chains
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![is_spare $inst]} {
    lappend flops $inst
  }
}
set clocked 0
foreach cell [all_registers -clock core_clk -edge_triggered] {
  if {[get_property $cell ref_name] ne $sram && ![is_spare [sta::sta_to_db_inst $cell]]} {
    incr clocked
  }
}
if {$clocked != [llength $flops]} {
  utl::error FLW 30 "[llength $flops] scan flip-flops, but $clocked registers on core_clk"
}

# serpentine order over bands of eight rows, from the north edge down
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set top [[$block getCoreArea] yMax]
set keyed {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {($top - ([$box yMin] + [$box yMax]) / 2) / $band}]
  if {$row % 2 == 1} {
    set x [expr {-$x}]
  }
  lappend keyed [list $row $x $inst]
}
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set ordered [lmap item $keyed {lindex $item 2}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$q getNet]
}

# four chains of equal length, each entered from the end nearer its pins
set pins_x [[[$block findBTerm scan_in\[0\]] getBBox] xMin]
set length [expr {([llength $ordered] + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set first [[lindex $members 0] getBBox]
  set last [[lindex $members end] getBBox]
  if {abs([$last xMin] - $pins_x) + ($top - [$last yMax]) < abs([$first xMin] - $pins_x) + ($top - [$first yMax])} {
    set members [lreverse $members]
  }

  # a chain never ends on the first stage of a synchronizer
  while {[string match $synchronizer_pattern [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low in the netlist, and the tie gives way to the last flop
  set port [$block findBTerm scan_out\[$chain\]]
  set driver [driver_of [$port getNet]]
  if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set tie [$driver getInst]
    set constant [$port getNet]
    $port disconnect
    $port connect $previous
  } else {
    set input [[$driver getInst] findITerm A]
    set constant [$input getNet]
    set tie [[driver_of $constant] getInst]
    $input disconnect
    $input connect $previous
  }
  if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant
  }
  utl::info FLW 31 "scan chain $chain holds [llength $members] flip-flops"
}
