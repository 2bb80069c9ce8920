source $::env(SCRIPTS_DIR)/load.tcl
# The project SDC is read afresh, so exceptions on cells made by the scan stitch apply.
load_design 3_place.odb 1_2_yosys.sdc
estimate_parasitics -placement

# AREA
report_design_area

# SETUP
# The slow corner binds setup, so the worst slack over both corners is the slow one.
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout capacitance slew}

# SCAN ENABLE TREE
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set leaves 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  set widest [expr {max($widest, $loads)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr buffers
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[$iterm isInputSignal]} {
      incr leaves
    }
  }
}
puts "scan_en tree: $buffers buffers, $leaves leaf pins, largest fanout $widest"
