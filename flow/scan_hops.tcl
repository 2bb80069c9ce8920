# SCAN HOPS
# Hold on the scan inputs at the fast corner, by where the two clocks of a hop part: the same leaf
# net, two leaves below the same clock gate, or two different gates.
proc clock_gate_above {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc scan_hop_report {label count} {
  set block [ord::get_db_block]
  set scan_inputs [get_pins -hierarchical */SI]
  set classes [dict create leaf 0 gate 0 apart 0 port 0]
  set skews [dict create leaf 0.0 gate 0.0 apart 0.0 port 0.0]
  set rows {}
  set paths [find_timing_paths -to $scan_inputs -path_delay min -corner fast \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set end_inst [[sta::sta_to_db_pin [$path pin]] getInst]
    set start [$path startpoint]
    if {[get_property $start is_port]} {
      dict incr classes port
      continue
    }
    set start_inst [[sta::sta_to_db_pin $start] getInst]
    set start_net [[$start_inst findITerm CLK] getNet]
    set end_net [[$end_inst findITerm CLK] getNet]
    set start_arrival [get_property [get_pins [$start_inst getName]/CLK] arrival_min_rise]
    set end_arrival [get_property [get_pins [$end_inst getName]/CLK] arrival_min_rise]
    set skew [expr {$end_arrival - $start_arrival}]
    if {$start_net eq $end_net} {
      set class leaf
    } elseif {[clock_gate_above $start_net] eq [clock_gate_above $end_net]} {
      set class gate
    } else {
      set class apart
    }
    dict incr classes $class
    dict set skews $class [expr {[dict get $skews $class] + $skew}]
    if {[llength $rows] < $count} {
      lappend rows [format "%8.1f %7.1f  %-5s %s -> %s" [sta::time_sta_ui [$path slack]] $skew $class \
        [$start_inst getName] [$end_inst getName]]
    }
  }
  puts "SCAN HOPS $label: [llength $paths] scan inputs miss hold at the fast corner"
  foreach class {leaf gate apart port} {
    set number [dict get $classes $class]
    set mean [expr {$number > 0 ? [dict get $skews $class] / $number : 0.0}]
    puts [format "  %-6s %6d  mean skew %6.1f ps" $class $number $mean]
  }
  puts "   slack    skew  class launch -> capture"
  foreach row $rows {
    puts $row
  }
}
