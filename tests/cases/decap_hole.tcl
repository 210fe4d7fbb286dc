source flow/common/spare_plan.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a hole 200 um square is wider than two strap pitches at either level, so it holds at least one whole tile. It is
# centred on the cluster point nearest the middle of the spare area, where cells lie all around
lassign [spare_area $block] x0 y0 x1 y1
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]
set centre ""
foreach point [spare_points $block] {
  lassign $point name x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$centre eq "" || $distance < $best} {
    set centre [list $x $y]
    set best $distance
  }
}
lassign $centre x y
set half [expr {100 * $dbu}]
set hole [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]

set removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= [lindex $hole 0] && $cx <= [lindex $hole 2] && $cy >= [lindex $hole 1] && $cy <= [lindex $hole 3]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "removed $removed"
puts "hole [join [lmap value $hole {format %.2f [expr {$value / double($dbu)}]}]]"
write_db $::env(CASE_OUT)
