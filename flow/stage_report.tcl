source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/$::env(REPORT_SPEF)
    }
  }
}

source [file join [file dirname [info script]] layout_report.tcl]
