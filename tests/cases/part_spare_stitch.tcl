source flow/salmon_part/setup.tcl
source flow/common/spares.tcl
load_stage $::env(CASE_IN)
set block [ord::get_db_block]

# the spares ahead of the stitch, and a functional flop under a spare's name
place_spares
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![is_spare $inst]} {
    set impostor $inst
    break
  }
}
set name spare_x99y99_sdfrbp_0
puts "[$impostor getName] renamed $name"
$impostor rename $name

source flow/salmon_part/stitch.tcl

# chains from scan_in to scan_out, flop to flop through any buffers
set failures 0
proc failure {message} {
  global failures
  puts "STITCH FAIL $message"
  incr failures
}
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set loads [scan_loads [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {[llength $loads] == 1 && [string match *dbInst [lindex $loads 0]]} {
    set inst [lindex $loads 0]
    if {[dict exists $chained $inst]} {
      break
    }
    dict set chained $inst $chain
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getName] ne "scan_out\[$chain\]"} {
    failure "chain $chain does not reach scan_out\[$chain\]"
  }
}

set spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[is_spare $inst]} {
    incr spares
    if {[dict exists $chained $inst]} {
      failure "spare [$inst getName] is on chain [dict get $chained $inst]"
    }
  } elseif {![dict exists $chained $inst]} {
    failure "[$inst getName] is on no chain"
  }
}
if {[dict exists $chained $impostor]} {
  puts "STITCH $name on chain [dict get $chained $impostor]"
}
puts "[dict size $chained] flip-flops on chains, $spares spares off them"
if {$failures > 0} {
  exit 1
}
puts "STITCH PASS"
