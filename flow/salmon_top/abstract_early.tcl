source $::env(TOP_FLOW)/setup.tcl
source flow/common/timing_model.tcl
source flow/common/early_model.tcl

# read as abstract.tcl reads for the latest model, which this session writes again to check that it matches
set views $::env(TOP_PART_VIEWS)
set corner $::env(TOP_PART_CORNER)
read_db $::env(TOP_PART_DB)
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[dict get $sram_corners $corner].lib
source $platform/setRC.tcl

regexp {^(\d+)_} [file tail $::env(TOP_PART_DB)] -> stage
if {$stage >= 4} {
  set ::clock_tree_built 1
}

read_sdc_without_budgets $views/salmon_part_views.sdc

set parasitics ""
if {[info exists ::env(TOP_PART_SPEF)]} {
  set parasitics $::env(TOP_PART_SPEF)
}
if {[file isdirectory $parasitics]} {
  set parasitics $parasitics/[dict get $cell_corners $corner].spef
}
if {$parasitics ne ""} {
  read_spef $parasitics
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
write_early_model salmon_part_${corner}_min $views/salmon_part_$corner.lib $views/salmon_part_${corner}_min.lib
