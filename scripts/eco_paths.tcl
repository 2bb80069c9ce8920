# INPUTS
proc setting {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    puts stderr "ERROR: $variable is not set"
    exit 1
  }
  return $::env($variable)
}

# One corner a session, so that no delay of another corner can enter.
foreach library [setting PATHS_LIBS] {
  read_liberty $library
}
read_verilog [setting PATHS_NETLIST]
link_design frs
set ::env(SIGNOFF_MODE) [setting PATHS_MODE]
set ::clock_tree_built 1
read_sdc [setting PATHS_SDC]
read_spef [setting PATHS_SPEF]

# PATHS THROUGH THE PATCH
# Every path of the patch passes a copied gate or starts at a new register.
set patch [get_cells -quiet {eco_cell_* u_regs.counter[13]* u_regs.events[20]* u_sched.u_demand_enq.demand_enq_accepted*}]
if {[llength $patch] == 0} {
  puts stderr "ERROR: no cell of the patch in the netlist"
  exit 1
}
set through [get_pins -of_objects $patch -filter "direction == output"]
set delay [setting PATHS_DELAY]
set report [setting PATHS_REPORT]
report_checks -path_delay $delay -through $through -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 2 > $report
