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
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_route.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
    }
  }
}

source [file join [file dirname [info script]] layout_report.tcl]
