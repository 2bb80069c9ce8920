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
proc read_as_signoff {spef sdc} {
  set ::clock_tree_built 1
  read_spef $spef
  uplevel #0 [list read_sdc $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
}
