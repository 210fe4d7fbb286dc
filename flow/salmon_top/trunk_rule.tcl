# Every clock net above the leaves carries the double rule: a net from a clock port through buffers,
# inverters and clock gates that drives no register, antenna diodes aside, or that drives a partition's
# clock pin. Called when the tree is built and again after the ECO stage has buffered clock nets.
proc assign_trunk_rule {rule} {
  set block [ord::get_db_block]
  set added 0
  set upper 0
  set nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm reg_clk] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm [expr {[string match *buf* $master] ? "X" : "Y"}]] getNet]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$master ne "salmon_part"} {
        set leaf 1
      }
    }
    if {!$leaf} {
      if {[$net getNonDefaultRule] eq "NULL"} {
        incr added
      }
      $net setNonDefaultRule $rule
      incr upper
    }
  }
  return [list $upper $added]
}
