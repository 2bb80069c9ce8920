# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Sign-off holds scan enable low in functional operation and times it in mode shift. Synthesis and layout leave it
# free, so that hold on the shift paths is repaired together with the functional paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # With scan enable free, the flow would time two shift paths as functional crossings: scan enable into the
  # ring flops, and each lockup latch into the first core flop of its chain. Sign-off's mode shift times both
  # with the clocks in phase, so the flow leaves their setup to that mode. The latches exist only once the
  # chains are stitched, and later reads of this file find them.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups]} {
    set_false_path -setup -from $lockups -to [get_clocks core_clk]
  }
}

source [file join [file dirname [info script]] frs_common.sdc]

# CORE CLOCK INTERFACES
set_port_budget core_clk 640 {name =~ flash_*}
set_port_budget core_clk 530 {name =~ fill_*}
set_port_budget core_clk 470 {name =~ hint_* || name =~ host_*}
set_port_budget core_clk 470 {name =~ scan_* && name !~ scan_in?0?}

# Chain 0 starts with the ring-domain flops, so its scan input is timed on ring_clk.
set_port_budget ring_clk 470 {name =~ scan_in?0?}

# RING CLOCK INTERFACE
set_port_budget ring_clk 4000 {name =~ ring_in_* || name =~ ring_out_*}

# CROSSINGS
source [file join [file dirname [info script]] frs_crossings.sdc]

# SCAN HOP
# In func the lockup latch at the head of each core segment still drives the first core flop's scan input, a
# path from ring_clk to core_clk that only shift uses. The flop's setup check on that input stays active with
# scan enable held low, so the path is bounded like the other crossings. The latches exist once the chains
# are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 1176 -ignore_clock_latency -from $lockups -to [get_clocks core_clk]
  set_false_path -hold -from $lockups -to [get_clocks core_clk]
}
