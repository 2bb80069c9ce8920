# CLOCKS
# The 950 MHz grade: only the core clock of mode func is faster than in release 1.1.
create_clock -name core_clk -period 1052 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Sign-off holds scan enable low here. The flow leaves it free, as for release 1.1, and then leaves the setup
# of the two shift-only crossings (scan enable into the ring flops, lockup latch into the first core flop of
# its chain) to mode shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups]} {
    set_false_path -setup -from $lockups -to [get_clocks core_clk]
  }

  # Scan enable switches only in shift, at 100 MHz, but at this period its tree to 21,900 scan flops and the
  # gates' test enables took SLVT buffers in the flow. Sign-off times its setup and hold in mode shift against
  # its 4 ns budget, so the flow drops only its setup at the core clock and keeps its hold.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks core_clk]
}

set constraints [file dirname [file dirname [file normalize [info script]]]]
source [file join $constraints frs_common.sdc]

# PLACEMENT CLOCK LATENCY
# Before the tree the layout's clocks are ideal, which would give each gate's enable the whole period. The
# gates' clock pins take the latencies of release 1.1's tree, less its mean register latency, so that the
# gating checks see a gate high in the tree clocked early. A latency on a pin also reaches the pins behind it,
# so the registers are held at the clock's own. Once the tree is built, the latencies are taken off again.
# Synthesis and sign-off do not read them.
if {[info exists ::env(SCRIPTS_DIR)] && ![info exists ::env(SIGNOFF_MODE)]} {
  source [file join $constraints frs_950 tree_latency.sdc]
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

# CORE CLOCK INTERFACES
# The budgets are the same absolute delays as at 850 MHz, because the wires and neighbours outside the
# block do not change with its grade.
set_port_budget core_clk 640 {name =~ flash_*}
set_port_budget core_clk 530 {name =~ fill_*}
set_port_budget core_clk 470 {name =~ hint_* || name =~ host_*}
set_port_budget core_clk 470 {name =~ scan_* && name !~ scan_in?0?}
set_port_budget ring_clk 470 {name =~ scan_in?0?}

# RING CLOCK INTERFACE
set_port_budget ring_clk 4000 {name =~ ring_in_* || name =~ ring_out_*}

# CROSSINGS
# The crossings keep their bound of 1,176 ps. Each handshake leaves two destination cycles between a toggle
# and the first use of what it qualifies, 2,104 ps on the core side at this grade.
source [file join $constraints frs_crossings.sdc]

# SCAN HOP
# The lockup latch into the first core flop of each chain is a ring to core path that only shift uses,
# with the bound of the crossings.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay $crossing_bound -ignore_clock_latency -from $lockups -to [get_clocks core_clk]
  set_false_path -hold -from $lockups -to [get_clocks core_clk]
}
