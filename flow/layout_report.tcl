source [file join [file dirname [info script]] sram_clock.tcl]
set block [ord::get_db_block]

# AREA
report_design_area

# SETUP
# The slow corner binds setup, so the worst slack over both corners is the slow one.
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance slew}

# Scan enable is timed against the core clock in this SDC, as if it switched in functional
# operation. The functional figures leave its paths out, in this report only.
set_false_path -setup -from [get_ports scan_en]
puts "functional setup (scan enable left out):"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -fields {fanout capacitance slew}

# HOLD
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# CLOCK TREE
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_latency -corner slow
report_clock_latency -corner fast

# The latency report counts the SRAM clock pins too, which lead on purpose. Insertion delay and
# spread are given again over the registers alone, late arrivals at the slow corner and early
# ones at the fast corner.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach clock {core_clk ring_clk} {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts [format "register insertion %s: slow %.1f to %.1f ps (spread %.1f), fast %.1f to %.1f ps (spread %.1f), %d pins" \
    $clock [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
    [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}] [llength $late]]
}
foreach sram [sram_names] {
  puts [format "SRAM clock lead %s: %.1f ps at the fast corner" $sram [sram_clock_lead $sram]]
}

# HOLD BUFFERS
# Each hold buffer is classed by the first pin beyond its run of buffers: an SRAM input, a scan
# input or scan output, or any other pin.
proc buffer_reach {iterm} {
  set reached {}
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend reached {*}[buffer_reach [$inst findITerm Y]]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend reached sram
    } elseif {[[$load getMTerm] getName] eq "SI"} {
      lappend reached scan
    } else {
      lappend reached other
    }
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    lappend reached [expr {[string match scan_out* [$bterm getName]] ? "scan" : "other"}]
  }
  return $reached
}

set classes [dict create sram 0 scan 0 other 0]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set reached [buffer_reach [$inst findITerm Y]]
  foreach class {sram scan other} {
    if {$class in $reached} {
      dict incr classes $class
      break
    }
  }
}
puts "hold buffers: SRAM inputs [dict get $classes sram], scan [dict get $classes scan], other [dict get $classes other]"

# SCAN ENABLE TREE
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set leaves 0
set widest 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]] - 1 + [llength [$net getBTerms]])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr buffers
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[$iterm isInputSignal]} {
      incr leaves
    }
  }
}
puts "scan_en tree: $buffers buffers, $leaves leaf pins, largest fanout $widest"
