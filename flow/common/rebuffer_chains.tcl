# The resizer's setup repair before routing strings single-fanout rebuffer cells along paths that it then fails
# to repair: on the top, 13 in series between two buffers of the path from rpt_ready into the packer's report
# registers, 1.4 ns of the slow corner's 8.47 ns period, all within 25 um of each other. Each such cell, whose
# output drives one input pin and no port, is taken out and its load joined to its input net.
#
# This edits the database alone and must run before the session's first global route command, since the
# router's incremental mode follows each net that the edit destroys. The joined nets lose their wires, and
# mark_nets_dirty below, called after global_route -start_incremental, has them routed again.
proc remove_rebuffer_chains {pattern} {
  set block [ord::get_db_block]
  set joined {}
  set removed 0
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend names [$inst getName]
    }
  }
  # a chain comes out one cell at a time, each load joining the net ahead of it
  foreach name $names {
    set inst [$block findInst $name]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {[$out_net getBTermCount] > 0 || [$out_net isSpecial] || [$in_net isSpecial]} {
      continue
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    $load disconnect
    $input disconnect
    $output disconnect
    $load connect $in_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    dict set joined [$in_net getName] 1
    incr removed
  }
  set nets {}
  foreach name [dict keys $joined] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net
  }
  utl::info FLW 95 "$removed single-fanout $pattern cells removed, [llength $nets] nets joined"
  return $nets
}

# inside an incremental global route, a pin taken off a net and put back marks the net for routing again
proc mark_nets_dirty {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
}
