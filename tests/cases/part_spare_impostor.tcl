read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    }
  }
  return $found
}

# a chained flop fed straight from the flop before it and feeding the next one straight
set flop ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    continue
  }
  set drivers {}
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend drivers $iterm
    }
  }
  set next [scan_loads [[$inst findITerm Q] getNet]]
  if {[llength $drivers] == 1 && [llength $next] == 1 && [llength [scan_loads [$scan_in getNet]]] == 1} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "FAIL no chained flop with chained neighbours"
  exit 1
}

# its successor joins its predecessor, and its own scan input goes to a tie of its own
set name spare_x99y99_sdfrbp_0
set before [$scan_in getNet]
set next [lindex $next 0]
$next disconnect
$next connect $before
$scan_in disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${name}_tie]
set tie_net [odb::dbNet_create $block ${name}_tie_lo]
[$tie findITerm L_LO] connect $tie_net
$scan_in connect $tie_net
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
global_connect
puts "[$flop getName] renamed $name, [[$next getInst] getName] now follows [[[lindex $drivers 0] getInst] getName]"
$flop rename $name

if {[info exists ::env(CASE_OUT)]} {
  write_db $::env(CASE_OUT)
}
if {[info exists ::env(CASE_NETLIST)]} {
  write_verilog $::env(CASE_NETLIST)
}
