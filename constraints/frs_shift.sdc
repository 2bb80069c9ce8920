# CLOCKS
# The tester drives both clock ports from one 100 MHz source in phase, so paths between them are timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan enable is left free here, so that its paths to every scan flop, clock gate and SRAM enable are timed for
# setup and hold against its 4 ns budget. The functional paths are then timed at 100 MHz as well.
source [file join [file dirname [info script]] frs_common.sdc]

# PORTS
# The reset pins stay asynchronous, bounded with the crossings below, as in func.
# Chain 0 starts with the ring-domain flops, so its scan input is timed on ring_clk.
set_port_budget core_clk 4000 {name !~ ring_* && name != core_clk && name != core_rst_n && name !~ scan_in?0?}
set_port_budget ring_clk 4000 {(name =~ ring_* && name != ring_clk && name != ring_rst_n) || name =~ scan_in?0?}

# CROSSINGS
# Shift moves data only along the chains, where one lockup latch hands each chain from ring_clk to core_clk. The
# functional crossings and the reset pins keep the bounds of mode func, because the two trees are balanced
# separately and their skew would otherwise read as hold misses on paths that shift never uses.
source [file join [file dirname [info script]] frs_crossings.sdc]
