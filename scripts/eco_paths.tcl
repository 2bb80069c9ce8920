# INPUTS
proc setting {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    puts stderr "ERROR: $variable is not set"
    exit 1
  }
  return $::env($variable)
}

# One corner a session, so that no delay of another corner can enter.
# Sign-off times with its own copy of the SEQ libraries (in its liberty folder), whose integrated clock gates have
# no 'when' on the CLK to GCLK fall arc. In mode func that changes no slack; in mode shift (scan enable held high)
# the platform's copy moves the port budgets' reference register, so give sign-off's copy in PATHS_LIBS there.
foreach library [setting PATHS_LIBS] {
  read_liberty $library
}
read_verilog [setting PATHS_NETLIST]
link_design frs

# SIGN-OFF'S ORDER
# Liberty memory cells as the macros of the mean clock arrival, and parasitics, SDC and checks in the order
# that sign-off reads them, so that the port budgets count from sign-off's reference registers.
source [file join [file dirname [info script]] signoff_order.tcl]
set ::env(SIGNOFF_MODE) [setting PATHS_MODE]
read_as_signoff [setting PATHS_SPEF] [setting PATHS_SDC]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets of [lindex [split $name ,] 0] count from [join [lrange [split $name ,] 1 end] ,]"
}

set delay [setting PATHS_DELAY]
set report [setting PATHS_REPORT]

# PATHS FROM A PORT
# With PATHS_FROM set, the worst path from that input port and its slack, in the units of the libraries.
if {[info exists ::env(PATHS_FROM)] && $::env(PATHS_FROM) ne ""} {
  set port [get_ports $::env(PATHS_FROM)]
  set worst [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  if {[llength $worst] == 0} {
    puts stderr "ERROR: no timed path from $::env(PATHS_FROM)"
    exit 1
  }
  set worst [lindex $worst 0]
  puts "WORST $::env(PATHS_MODE) $delay [get_property $worst slack] [get_full_name [get_property $worst endpoint]]"
  report_checks -path_delay $delay -from $port -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 2 > $report
  exit 0
}

# PATHS THROUGH THE PATCH
# Every path of the patch passes a copied gate or starts at a new register.
set patch [get_cells -quiet {eco_cell_* u_regs.counter[13]* u_regs.events[20]* u_sched.u_demand_enq.demand_enq_accepted*}]
if {[llength $patch] == 0} {
  puts stderr "ERROR: no cell of the patch in the netlist"
  exit 1
}
set through [get_pins -of_objects $patch -filter "direction == output"]
report_checks -path_delay $delay -through $through -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 2 > $report
