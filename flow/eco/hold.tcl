source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]

# HOLD OVER EVERY END
# Rerouting moved wires next to the patch and the clock leaves that gained sinks, so every end of the
# block is repaired to release 1.1's margin on sign-off's extraction, as in its route stage. Start
# cells are dont_touch, so the repair adds delay cells and buffers on their nets but neither resizes
# nor moves one. The HB delay cells are allowed and SLVT is not, as in release 1.1.
set margin $::env(HOLD_ECO_MARGIN)
set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
extract_routed $spef
puts "HOLD BEFORE REPAIR"
report_worst_slack -min
report_tns -min

unset_dont_use [get_lib_cells */HB*]
set_dont_use $::env(SLVT_CELLS)
set start_cells {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco_start] ne "NULL"} {
    lappend start_cells [$inst getName]
  }
}

set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  if {[worst_slack -min] >= $margin} {
    break
  }
  set before [snapshot]
  global_route -start_incremental
  lock_start_cells
  set_dont_touch [get_cells $start_cells]
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
  unset_dont_touch [get_cells $start_cells]
  legalize_new
  unlock_start_cells

  set changed [changed_since $before]
  set touched [unroute_cells $changed]
  utl::info FLW 1020 "hold repair round $round: [llength $changed] cells added, [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -verbose 1
  global_connect
  extract_routed $spef
  utl::info FLW 1021 "hold repair round $round: worst hold slack [format %.2f [worst_slack -min]] ps"
}

puts "HOLD AFTER REPAIR"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
