# One core period bounds every crossing, which is well inside the two destination cycles that each handshake
# leaves between a toggle and the first use of the data that it qualifies.
set crossing_bound 1176

proc registers_on {clock pattern} {
  set named {}
  foreach cell [get_cells -hierarchical -quiet $pattern] {
    dict set named [get_full_name $cell] 1
  }
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[dict exists $named [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set core_sync_first [registers_on core_clk *stage_first*]
set ring_sync_first [registers_on ring_clk *stage_first*]

# Each bound names the registers that launch into the crossing. Synthesis takes no clock gate for a register
# that starts an excepted path, so a bound from every register of a clock leaves the whole block ungated.
set request_toggles [concat [registers_on ring_clk *config_request*] [registers_on ring_clk *snapshot_request*]]
set acknowledge_toggles [concat [registers_on core_clk *config_acknowledge*] [registers_on core_clk *snapshot_acknowledge*]]
set counter_index [registers_on ring_clk *held_address*]
set config_hold [get_cells -hierarchical *config_hold*]
set snapshot_hold [get_cells -hierarchical *snapshot_hold*]

# RESET PINS
# Both resets are asynchronous at the pins and reach only the first stages of their synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [concat $core_sync_first $ring_sync_first]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# TOGGLES
# Request toggles from the ring side land on the first stages of core synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_toggles -to $core_sync_first
set_false_path -hold -from $request_toggles -to $core_sync_first

# Acknowledge toggles from the core side land on the first stages of ring synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge_toggles -to $ring_sync_first
set_false_path -hold -from $acknowledge_toggles -to $ring_sync_first

# CONFIGURATION COPY
# The ring's hold register is stable from the request toggle until the acknowledge returns, and the core shadows
# load it only after the toggle has passed their synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $config_hold -to [get_clocks core_clk]
set_false_path -hold -from $config_hold -to [get_clocks core_clk]

# COUNTER SNAPSHOT
# The node holds the counter index for the whole read, and the core samples the counter only after the request
# toggle has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $counter_index -to $snapshot_hold
set_false_path -hold -from $counter_index -to $snapshot_hold

# The snapshot is loaded in the cycle that sends the acknowledge toggle, and the ring reads it only after that
# toggle has passed two ring flops.
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot_hold -to [get_clocks ring_clk]
set_false_path -hold -from $snapshot_hold -to [get_clocks ring_clk]
