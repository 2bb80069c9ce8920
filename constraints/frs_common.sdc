# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets ::clock_tree_built and sources the mode's file again once the tree is built, so timing repair
# and the port budgets below then see propagated clocks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS
# The hand-off's timing views are written without driving cells, so that the clock port's driver
# is not counted into every arc of the model.
if {![info exists ::env(HANDOFF_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# LOADS
set_load 10 [get_ports -filter "direction == output" flash_*]
set_load 5 [get_ports -filter "direction == output && name !~ flash_*" *]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their cells take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc set_port_budget {clock budget filter} {
  set outside [at_mean_arrival $clock]
  foreach {direction command} {input set_input_delay output set_output_delay} {
    set ports [get_ports -quiet -filter "direction == $direction && ($filter)" *]
    if {[llength $ports]} {
      $command {*}$outside -max $budget $ports
      $command {*}$outside -min 0 $ports
    }
  }
}
