# LIBRARIES AND NETLIST
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design frs

# CONSTRAINTS
# SIGNOFF_MODE is set by the caller, so the functional file holds scan_en at 0.
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# POWER AT THE SLOW CORNER
# One report for each workload's window, each on its own activity file.
foreach workload $::env(POWER_WORKLOADS) {
  read_saif -scope frs [file join $::env(POWER_WORK) $workload.pins.saif]
  puts "POWER REPORT $workload"
  report_power -digits 6
}
