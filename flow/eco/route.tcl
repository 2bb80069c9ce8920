source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source [file join [file dirname [info script]] common.tcl]

# INCREMENTAL ROUTE
# Every net that a step touched loses its wires and is routed again, globally and then in detail.
# The earlier steps changed the pins in sessions of their own, so the drivers are connected again.
global_route -start_incremental
set rerouted [unroute_touched 1]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
global_connect

# CHECK
# Every signal net with a driver and a load must have wires now.
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open
    if {$open <= 10} {
      utl::warn FLW 1010 "net [$net getName] has no wires"
    }
  }
}
if {$open > 0} {
  utl::error FLW 1011 "$open nets are not routed"
}
utl::info FLW 1012 "$rerouted nets routed again"

# SETUP ON THE ROUTED PATCH
# The patch's ends are timed on sign-off's extraction. Where one is short of the margin, a repair
# round changes the new cells first, then swaps the threshold of the cells of the paths that still
# fall short, which keeps each start cell's size and place. Only ends under the margin are
# worked on, and the block's other ends lie above it. SLVT comes in only where LVT leaves an end
# under the sign-off goal. The changed cells' nets are routed again.
set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
set margin [expr {$::env(ECO_SETUP_MARGIN) * 1.0}]
set repair_limits {-skip_last_gasp -skip_cell_moves -skip_gate_cloning -skip_placing_again}
set_propagated_clock [all_clocks]
extract_routed $spef
lassign [worst_of_patch] worst worst_pin
utl::info FLW 1013 "routed setup: worst slack [format %.1f $worst] ps on the patch ($worst_pin),\
  [format %.1f [worst_slack -max]] ps over the block"
if {$worst < $margin} {
  set before [snapshot]
  global_route -start_incremental
  lock_start_cells
  set new_cells [new_cells]
  set_dont_use $::env(SLVT_CELLS)
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets [patch_nets]]
  repair_timing -setup -setup_margin $margin {*}$repair_limits
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  unlock_start_cells
  repair_timing -setup -setup_margin $margin -sequence vt_swap {*}$repair_limits
  lassign [worst_of_patch] worst worst_pin
  if {$worst < $::env(ECO_SETUP_GOAL)} {
    unset_dont_use $::env(SLVT_CELLS)
    repair_timing -setup -setup_margin $margin -sequence vt_swap {*}$repair_limits
  }
  set changed [changed_since $before]
  legalize_new
  unlock_start_cells
  unroute_cells [changed_since $before]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_repair_drc.rpt -verbose 1
  global_connect
  extract_routed $spef
  lassign [worst_of_patch] worst worst_pin
  utl::info FLW 1014 "routed setup after repair of [llength $changed] cells: worst slack [format %.1f $worst] ps\
    on the patch ($worst_pin), [format %.1f [worst_slack -max]] ps over the block"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
