source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN)
set ::spef $::env(RESULTS_DIR)/[file rootname $::env(HOLD_ECO_OUTPUT)].spef

# PARASITICS
# The router's own extraction read 8% more capacitance than sign-off's on the same routed design
# (13.6% at the median net), which hid 4 ps of hold misses. The design is therefore written as
# DEF and extracted by EXTRACT_COMMAND, the tool, rules and cut resistances that sign-off uses.
# The constraints are read again once the parasitics are in, as sign-off reads them, because the
# port budgets count from the mean clock arrival of the extracted tree.
proc extract_routed {spef} {
  set ::env(EXTRACT_DEF) [file rootname $spef].def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec {*}$::env(EXTRACT_COMMAND) > [file rootname $spef].extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(TREE_SDC_FILE)
}

extract_routed $::spef
puts "HOLD BEFORE REPAIR"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_check_types -min_delay -violators

set_dont_use $::env(SLVT_CELLS)

# ECO ROUND
# One round of repair on the routed design. Cells that were there before stay where they stand and
# new or resized cells are legalized around them. Every net on a new, resized or moved cell loses
# its wires and is routed again, and the design is extracted again.
proc eco_round {label repair} {
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  uplevel #0 $repair

  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![[$inst getMaster] isBlock]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
  utl::info FLW 970 "$label: $added cells added, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_hold_drc.rpt -verbose 1
  global_connect
  extract_routed $::spef
}

# HOLD ROUNDS
# Only the ends that miss the margin on the extracted design are repaired (HOLD_ECO_MARGIN in
# flow/config.mk). HOLD_ECO_ARGS holds the router's own options for that, if it has any. The new
# wires move some ends again, so another round follows while an end misses the margin. The HB
# delay cells fall under the small-cell pattern of DONT_USE_CELLS. Hold repair may use them,
# because they give more delay for their area than buffers. It never needs SLVT. A delay cell at a
# register's output also delays that register's long paths, so the repair keeps the setup margin.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_repair [list repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}$::env(HOLD_ECO_ARGS)]
unset_dont_use [get_lib_cells */HB*]
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  if {[worst_slack -min] >= $margin} {
    break
  }
  eco_round "hold repair round $round" $hold_repair
  utl::info FLW 971 "hold repair round $round: worst hold slack [format %.2f [worst_slack -min]] ps"
}
set_dont_use [get_lib_cells */HB*]

# SETUP ROUNDS
# Ends that the hold repair or detailed routing left under the setup repair margin
# (SETUP_SLACK_MARGIN in flow/config.mk) are mended on the extracted design, first with RVT and
# LVT, then with SLVT for what is left. A last hold round follows if hold has dropped again.
foreach flavours {"RVT and LVT" "SLVT too"} {
  if {[worst_slack -max] >= $setup_margin} {
    break
  }
  if {$flavours eq "SLVT too"} {
    unset_dont_use $::env(SLVT_CELLS)
  }
  eco_round "setup repair with $flavours" [list repair_timing -setup -setup_margin $setup_margin]
  set_dont_use $::env(SLVT_CELLS)
  utl::info FLW 979 "setup repair with $flavours: worst setup slack [format %.2f [worst_slack -max]] ps"
}
if {[worst_slack -min] < $margin} {
  unset_dont_use [get_lib_cells */HB*]
  eco_round "hold repair after setup" $hold_repair
  utl::info FLW 971 "hold repair after setup: worst hold slack [format %.2f [worst_slack -min]] ps"
}

# CHECK
puts "HOLD AFTER REPAIR"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_ECO_OUTPUT)
