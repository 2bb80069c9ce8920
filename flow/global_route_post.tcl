# SETUP WITH SLVT
# The flow's repair above had RVT and LVT alone. Ends that it left short get a second pass that
# may take SLVT, and the nets that it changed are routed again.
set short_slack [worst_slack -max]
if {$short_slack < $::env(SLVT_SETUP_MARGIN)} {
  utl::info FLW 974 "setup repair with SLVT, worst slack [format %.2f $short_slack] ps with RVT and LVT"
  unset_dont_use $::env(SLVT_CELLS)
  global_route -start_incremental
  repair_timing_helper -setup
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
