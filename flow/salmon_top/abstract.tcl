source $::env(TOP_FLOW)/setup.tcl
source flow/common/timing_model.tcl

set views $::env(TOP_PART_VIEWS)
read_db $::env(TOP_PART_DB)

if {![info exists ::env(TOP_PART_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $views/salmon_part.lef
  exit
}

set corner $::env(TOP_PART_CORNER)
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[dict get $sram_corners $corner].lib
source $platform/setRC.tcl

# stage numbers follow the flow, so 4 and later carry a clock tree
regexp {^(\d+)_} [file tail $::env(TOP_PART_DB)] -> stage
if {$stage >= 4} {
  set ::clock_tree_built 1
}

read_sdc_without_budgets $views/salmon_part_views.sdc

# a folder of sign-off parasitics gives each corner its own file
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

# the model carries the tree's insertion delay in its arcs, and the source latency belongs to the top
set_clock_latency -source 0 [all_clocks]
write_derated_model salmon_part_$corner salmon_part $views/salmon_part_$corner.lib
