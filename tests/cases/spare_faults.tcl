source flow/common/spare_plan.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set points [spare_points $block]

# the flow marks the spares, their ties and tie nets dont_touch
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# the cluster nearest the middle of the spare area goes, with its ties and their nets
lassign [spare_area $block] x0 y0 x1 y1
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]
set inner ""
foreach point $points {
  lassign $point name x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$inner eq "" || $distance < $best} {
    set inner $name
    set best $distance
  }
}
foreach inst [$block getInsts] {
  if {[string match ${inner}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match ${inner}_* [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "removed $inner"

# in the first cluster, one nand2 input moves to a signal net and one xor2 input is left open
set first [lindex $points 0 0]
set nand [$block findInst ${first}_nand2_0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1" && ![string match $spare_prefix* [$inst getName]]
      && [[$inst findITerm Y] getNet] ne "NULL"} {
    set signal [[$inst findITerm Y] getNet]
    break
  }
}
[$nand findITerm A] disconnect
[$nand findITerm A] connect $signal
puts "signal [$nand getName]/A"
set xor [$block findInst ${first}_xor2_0]
[$xor findITerm B] disconnect
puts "open [$xor getName]/B"

write_db $::env(CASE_OUT)
