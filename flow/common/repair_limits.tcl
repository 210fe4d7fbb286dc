# Sign-off's extraction reads slews up to 10% above the flow's on the same wires, and on long nets up to
# half a nanosecond above the resizer's estimates, which the resizer judges rather than the extracted wires.
# So every driver with a pin within 20% of a slew or capacitance limit on the extracted wires gets a buffer
# beside it. A hardened block's output whose master matches blocks gets its buffer just outside the pin, where
# legalisation puts it, because the block's own driver can't be changed; it drives the block's long top nets,
# so it is the larger buf_8 (buf_4 there left two pins at 1.04 ns and 1.01 ns on a trial of run 11's build).
# Both levels call these after reading the extracted parasitics of their routed database.
proc buffer_near_limits {prefix {blocks ""}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set_max_transition 0.8 [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set limits [utl::teeStringEnd]
  set_max_transition 1.0 [current_design]

  set drivers {}
  foreach line [split $limits "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set master [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster]
      if {![$master isBlock] || ($blocks ne "" && [string match $blocks [$master getName]])} {
        dict set drivers [get_full_name $driver] 1
      }
    }
  }

  set count 0
  foreach name [dict keys $drivers] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set cell sg13g2_buf_4
    if {[[$inst getMaster] isBlock]} {
      set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set cell sg13g2_buf_8
    } else {
      set box [$inst getBBox]
      set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    insert_buffer -load_pins [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] \
      -buffer_cell $cell -buffer_name ${prefix}_$count -location $location
    incr count
  }
  utl::info FLW 82 "$count drivers near a slew or capacitance limit buffered"
  return $count
}

# The resizer leaves an SRAM output on the long wire to its own wire buffer (78 fF against 64 at sign-off),
# and an SRAM input allows only 0.6 ns at the slow corner, so a pin whose far end lies more than reach um
# away gets a buffer just below it, offset um under the pin and outside the halo.
proc buffer_far_sram_pins {pattern direction prefix reach offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {$direction eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set far 0
      foreach other [$net getITerms] {
        if {$direction eq "output" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
          continue
        }
        set other_box [$other getBBox]
        if {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin]) > $limit} {
          set far 1
        }
      }
      if {!$far} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {$direction eq "output"} {
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      } else {
        set loads $pin
      }
      insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 -buffer_name ${prefix}_$count \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - $offset}]]
      incr count
    }
  }
  utl::info FLW 80 "$count SRAM ${direction}s buffered at the pin"
  return $count
}
