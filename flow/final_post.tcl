# PARASITICS BY CORNER
# The flow reads the extracted SPEF once, without a corner. It is read again for each corner
# before the report.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] layout_report.tcl]
