# INPUTS
proc fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

proc setting {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
  return $::env($variable)
}

proc input_files {variable} {
  foreach path [setting $variable] {
    if {![file readable $path]} {
      fail "$variable: no file $path"
    }
  }
  return $::env($variable)
}

# The session reads the Liberty of one corner alone, so that no delay of another corner can enter.
set corner [setting INSERTION_CORNER]
set libraries [input_files INSERTION_LIBS]
set sdc [input_files INSERTION_SDC]
set spef [input_files INSERTION_SPEF]
set report_file [setting INSERTION_REPORT]

# LIBRARIES AND LAYOUT
foreach library $libraries {
  read_liberty $library
}
if {[info exists ::env(INSERTION_DEF)] && $::env(INSERTION_DEF) ne ""} {
  if {[info commands read_def] eq ""} {
    fail "reading a DEF needs openroad, and sta takes the netlist (INSERTION_NETLIST)"
  }
  foreach lef [input_files INSERTION_LEFS] {
    read_lef $lef
  }
  set layout [input_files INSERTION_DEF]
  read_def $layout
} else {
  set layout [input_files INSERTION_NETLIST]
  read_verilog $layout
  link_design frs
}

# CONSTRAINTS
# The functional mode as sign-off reads it: scan enable held low, clocks propagated.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc

# PARASITICS
# A driver whose net has no load has no wire to extract (unused SRAM read bits, open carry outputs),
# so only loaded nets count as unannotated. An output left without any net (the timer returns NULL
# for it) has no load either.
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  if {$driver ne "" && $net in {"" NULL}} {
    incr unloaded
    continue
  }
  if {$net eq ""} {
    lappend unannotated $name
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  lappend loads {*}[get_ports -quiet -filter "direction == output" [get_full_name $net]]
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets have no parasitics in $spef, among them [lrange $unannotated 0 4]"
}

# REGISTERS
# Clock pin of every flop by clock, and the clock of each flop by name. The SRAMs are left out.
set clocks {core_clk ring_clk}
set register_clock [dict create]
foreach clock $clocks {
  set flops($clock) {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      continue
    }
    set name [get_full_name $cell]
    lappend flops($clock) $name
    dict set register_clock $name $clock
    dict set register_pin $name $pin
  }
}
set sequential [dict create]
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] 1
}

# PORT REGISTERS
# Buffers, inverters and hold delay cells do not count as gates. A path ends at a flop, a latch, a
# clock gate or an SRAM, and a flop counts only where the path reaches its D pin.
proc is_repeater {cell} {
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc stops_path {cell} {
  expr {[dict exists $::sequential [get_full_name $cell]] || [get_property $cell is_clock_gate]
        || [get_property $cell is_memory]}
}

proc registers_after {net gates} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[stops_path $cell]} {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend found [get_full_name $cell]
      }
      continue
    }
    set next [expr {[is_repeater $cell] ? $gates : $gates + 1}]
    if {$next > 1} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne ""} {
        lappend found {*}[registers_after $output_net $next]
      }
    }
  }
  return $found
}

proc registers_before {net gates} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[stops_path $cell]} {
      if {[dict exists $::sequential [get_full_name $cell]]} {
        lappend found [get_full_name $cell]
      }
      continue
    }
    set next [expr {[is_repeater $cell] ? $gates : $gates + 1}]
    if {$next > 1} {
      continue
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net ne ""} {
        lappend found {*}[registers_before $input_net $next]
      }
    }
  }
  return $found
}

# The interfaces are the south-edge buses and the ring, without clocks, resets and scan.
proc interface_nets {direction} {
  set nets {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    if {[regexp {^(core|ring)_(clk|rst_n)$|^scan_} $name]} {
      continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      fail "no net on port $name"
    }
    lappend nets $net
  }
  return $nets
}

foreach side {input output} {
  foreach clock $clocks {
    set port_registers($clock,$side) [dict create]
  }
}
set unregistered {}
foreach net [interface_nets input] {
  set cells [registers_after $net 0]
  if {![llength $cells]} {
    lappend unregistered [get_full_name $net]
  }
  foreach cell $cells {
    if {[dict exists $register_clock $cell]} {
      dict set port_registers([dict get $register_clock $cell],input) $cell 1
    }
  }
}
foreach net [interface_nets output] {
  set cells [registers_before $net 0]
  if {![llength $cells]} {
    lappend unregistered [get_full_name $net]
  }
  foreach cell $cells {
    if {[dict exists $register_clock $cell]} {
      dict set port_registers([dict get $register_clock $cell],output) $cell 1
    }
  }
}

# INSERTION DELAY
# The arrival of the rising clock at the register, midway between early and late, which leaves out the
# derates and is the reference that the port budgets take. The clock ports carry no source latency.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc summary {label cells} {
  if {[llength $cells] == 0} {
    fail "no registers in the set $label"
  }
  set times {}
  foreach cell $cells {
    lappend times [list [arrival [dict get $::register_pin $cell]] $cell]
  }
  set times [lsort -real -index 0 $times]
  set values [lmap entry $times {lindex $entry 0}]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
  set ends [format "earliest %s, latest %s" [lindex $times 0 1] [lindex $times end 1]]
  return [list $line $ends]
}

set lines {}
lappend lines "Clock insertion delay at corner $corner, mode func, propagated clocks"
lappend lines "layout $layout"
lappend lines "parasitics $spef ($unloaded unloaded drivers without a wire)"
lappend lines ""
lappend lines [format "%-26s %6s %8s %8s %8s %8s" "registers (ps)" count min mean max spread]
set details {}
foreach clock $clocks {
  set inputs [dict keys $port_registers($clock,input)]
  set outputs [dict keys $port_registers($clock,output)]
  set ports [lsort -unique [concat $inputs $outputs]]
  foreach {label cells} [list "$clock port inputs" $inputs "$clock port outputs" $outputs \
                          "$clock port registers" $ports "$clock all flops" $flops($clock)] {
    lassign [summary $label $cells] line ends
    lappend lines $line
    lappend details "$label: $ends"
  }
}
lappend lines "" {*}$details
lappend lines "" "interface ports with no register within one gate: [lsort -dictionary $unregistered]"

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
