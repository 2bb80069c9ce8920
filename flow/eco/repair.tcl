source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]

# ROUTES OF THE PATCH
# The touched nets are routed globally, and the timer takes their global routes while every other net
# keeps its own.
global_route -start_incremental
unroute_touched 0
global_route -end_incremental
estimate_parasitics -global_routing

# ENDS OF THE PATCH
# Every path through the new cells ends at a register, clock gate or scan input whose data net is new
# or touched, so the worst of those ends is the patch's own slack.
set margin [expr {$::env(ECO_SETUP_MARGIN) * 1.0}]
set repair_limits {-skip_last_gasp -skip_cell_moves -skip_gate_cloning -skip_placing_again}

lassign [worst_of_patch] worst worst_pin
utl::info FLW 1000 "setup before repair: worst slack [format %.1f $worst] ps on the patch ($worst_pin),\
  [format %.1f [worst_slack -max]] ps over the block"
report_checks -path_delay max -through [get_pins $worst_pin] -format full_clock_expanded

# REPAIR
# Only the patch is repaired: every other cell and net of the start database is dont_touch, so that
# the repair sizes and buffers the new cells and nets, then swaps the threshold of the drivers of the
# nets they load, which keeps each start cell's size and place. Synthesis
# leaves the buffering of its wide nets to layout, so the new cones first get the electrical repair,
# then setup repair under release 1.1's flavour rules: LVT first, and SLVT only in a second pass where
# LVT leaves an end short. Repair moves no start cell and leaves the clock tree as it is.
set new_cells [new_cells]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [patch_nets]]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
lock_start_cells
set_dont_use $::env(SLVT_CELLS)
repair_design
lassign [worst_of_patch] worst worst_pin
utl::info FLW 1003 "after the electrical repair: worst slack [format %.1f $worst] ps on the patch ($worst_pin)"
if {$worst < $margin} {
  repair_timing -setup -setup_margin $margin {*}$repair_limits
  unset_dont_touch [get_cells [patch_cells [new_cells]]]
  unlock_start_cells
  repair_timing -setup -setup_margin $margin -sequence vt_swap {*}$repair_limits
  lassign [worst_of_patch] worst worst_pin
  if {$worst < 0} {
    unset_dont_use $::env(SLVT_CELLS)
    repair_timing -setup -setup_margin 0 -sequence vt_swap {*}$repair_limits
  }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        note_touched [list [[$iterm getNet] getName]]
      }
    }
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
legalize_new
unlock_start_cells
utl::info FLW 1001 "repair changed or added [llength $changed] cells"
report_check_types -max_slew -max_capacitance -max_fanout -violators

lassign [worst_of_patch] worst worst_pin
utl::info FLW 1002 "setup after repair: worst slack [format %.1f $worst] ps on the patch ($worst_pin),\
  [format %.1f [worst_slack -max]] ps over the block"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
