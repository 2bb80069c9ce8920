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

# MACROS IN THE MEAN CLOCK ARRIVAL
# The port budgets count from the register nearest the mean clock arrival, and /opt/signoff/sdc.tcl leaves the
# macros' clock pins out of that mean by asking the layout database for its block masters. This session has no
# layout database, so it would count the SRAM clock pins in and pick another reference register than sign-off.
# It names the Liberty memory cells as the database's block masters instead.
if {[info commands ::ord::get_db] eq ""} {
  namespace eval ::paths_db {
    proc database {method} {
      switch -- $method {
        getLibs { return [list ::paths_db::database] }
        getMasters {
          return [lmap cell [get_lib_cells -quiet */*] {
            if {![get_property $cell is_memory]} continue
            set name [get_name $cell]
            interp alias {} ::paths_db::master:$name {} ::paths_db::master $name
            set _ ::paths_db::master:$name
          }]
        }
        default { error "paths_db: no method $method" }
      }
    }
    proc master {name method} {
      switch -- $method { isBlock { return 1 } getName { return $name } default { error "paths_db: no method $method" } }
    }
  }
  namespace eval ::ord { proc get_db {} { return ::paths_db::database } }
}

# CONSTRAINTS AND PARASITICS, IN SIGN-OFF'S ORDER
# The SDC's port budgets (at_mean_arrival) measure the clock arrival while the SDC is read and fix a reference
# register then. The parasitics must therefore be in before the SDC: read after it, the reference is the register
# nearest the mean of a tree without wires, and every port path counts from that register's latency with wires.
# The SPEF is read again after the SDC, because the timer keeps each net's reduced model from the arrival the
# SDC asked for, and a load that the SDC sets is only timed rightly once the SPEF is read again.
set ::env(SIGNOFF_MODE) [setting PATHS_MODE]
set ::clock_tree_built 1
set spef [setting PATHS_SPEF]
read_spef $spef
read_sdc [setting PATHS_SDC]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets of [lindex [split $name ,] 0] count from [join [lrange [split $name ,] 1 end] ,]"
}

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
