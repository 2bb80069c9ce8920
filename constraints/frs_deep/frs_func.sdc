# The derivative runs at the mission's clocks with release 1.1's budgets.
set constraints [file dirname [file dirname [file normalize [info script]]]]
source [file join $constraints frs_func.sdc]

# GATE LATENCY BEFORE THE TREE
# Until the tree is built, the flow times the clock gates' enables with the latencies that the tree will
# give the gates against their registers. Sign-off and the flow after the tree use the tree itself.
if {[info exists ::env(SCRIPTS_DIR)] && ![info exists ::env(SIGNOFF_MODE)]} {
  source [file join $constraints frs_deep tree_latency.sdc]
  set gate_pins [concat [get_pins -quiet *clockgate*/CLK] [get_pins [dict keys $hierarchy_gate_latency]]]
  set register_pins [all_registers -clock_pins]
  if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency 0 $register_pins
    set_clock_latency $register_gate_latency [get_pins -quiet *clockgate*/CLK]
    dict for {pin latency} $hierarchy_gate_latency {
      set_clock_latency $latency [get_pins $pin]
    }
  } else {
    unset_clock_latency [concat $register_pins $gate_pins]
  }
}

# SCAN ENABLE IN THE FLOW
# Scan enable switches only in shift, at 100 MHz. With a tree of RVT buffers its paths to the gates' test enables
# missed the core clock in the flow by 41 ps, and the repair would spend SLVT buffers on a shift-only path.
# Sign-off holds it low in func and times its setup and hold in mode shift against its 4 ns budget, so the flow
# drops only its setup at the core clock, as in the grade, and keeps its hold.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks core_clk]
}
