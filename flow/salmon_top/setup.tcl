set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
# sites of padding each side of a clock cell (specification, clock distribution)
set clock_padding 2

proc read_views {corner} {
  global platform sram_dir srams cell_corners sram_corners
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
  }
  read_liberty $::env(TOP_PART_VIEWS)/salmon_part_$corner.lib
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a feed register, with any buffer placed after it, is moved right above the partition pin it drives,
# and legalisation settles it from there
proc place_feeds {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  for {set p 0} {$p < 4} {incr p} {
    set part [$block findInst u_part$p]
    set above [expr {[[$part getBBox] yMax] + 6 * $dbu}]
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set cells {}
      set inst [driver $net]
      while {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend cells $inst
        set inst [driver [[$inst findITerm A] getNet]]
      }
      if {$inst ne "" && [string match u_feed$p.* [$inst getName]]} {
        foreach cell [concat $cells [list $inst]] {
          $cell setLocation [[$iterm getBBox] xMin] $above
        }
        incr moved
      }
    }
  }
  utl::info FLW 30 "moved $moved feed registers above their partitions"
}
