set started [clock seconds]
proc step {name} {
  puts "STEP $name [expr {[clock seconds] - $::started}] s"
}

proc fail_parasitics {reason} {
  puts "PARASITICS FAIL $reason"
  exit 1
}

# The parasitics are read only after the first reports, so a missing file is caught here, before that work.
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef eq ""} {
  fail_parasitics "no parasitics file given"
}
if {![file readable $spef]} {
  fail_parasitics "cannot read $spef"
}

# LIBRARIES AND NETLIST
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design frs

# CONSTRAINTS
# SIGNOFF_MODE is set by the caller, so the functional file holds scan_en at 0.
read_sdc $::env(POWER_SDC)
step loaded

# GROUPS
# Cells are sorted in the order that report_power uses: macros, then clock gates and every cell that drives a
# clock net, then registers, and the rest as combinational. The sums below are checked against its table.
foreach cell [all_registers -cells -edge_triggered] {
  set register([get_full_name $cell]) flop
}
foreach cell [all_registers -cells -level_sensitive] {
  set register([get_full_name $cell]) latch
}

proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc buffer_kind {cell} {
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return logic
}

set groups {Clock Sequential Combinational Macro}
foreach group $groups {
  set members($group) {}
}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set group Macro
    set kind sram
  } elseif {[get_property $cell is_clock_gate]} {
    set group Clock
    set kind clock_gate
  } elseif {[drives_clock $cell]} {
    set group Clock
    set kind [buffer_kind $cell]
  } elseif {[info exists register($name)]} {
    set group Sequential
    set kind $register($name)
  } else {
    set group Combinational
    set kind [buffer_kind $cell]
  }
  lappend members($group) $cell
  incr kinds($group,$kind)
  if {$group eq "Clock" && $kind eq "logic"} {
    lappend clock_logic [get_property $cell ref_name]
  }
}
foreach key [lsort [array names kinds]] {
  lassign [split $key ,] group kind
  puts "CELLS $group $kind $kinds($key)"
}
if {[info exists clock_logic]} {
  puts "CLOCK LOGIC [lsort -unique $clock_logic]"
}
step grouped

# REPORTS
proc report_workload {workload variant} {
  puts "POWER REPORT $workload $variant"
  report_power -digits 6
  set scene [sta::cmd_scene]
  foreach group $::groups {
    lassign {0.0 0.0 0.0 0.0} internal switching leakage total
    foreach cell $::members($group) {
      lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage cell_total
      set internal [expr {$internal + $cell_internal}]
      set switching [expr {$switching + $cell_switching}]
      set leakage [expr {$leakage + $cell_leakage}]
      set total [expr {$total + $cell_total}]
    }
    puts [format "BREAKDOWN %s %s %s %d %.6e %.6e %.6e %.6e" $workload $variant $group \
      [llength $::members($group)] $internal $switching $leakage $total]
  }
  step "$workload [string map {_ " "} $variant]"
}

proc read_activity {workload} {
  read_saif -scope frs [file join $::env(POWER_WORK) $workload.pins.saif]
}

# POWER AT THE SLOW CORNER, WITHOUT PARASITICS
foreach workload $::env(POWER_WORKLOADS) {
  read_activity $workload
  report_workload $workload without_parasitics
}

# PARASITICS
if {[catch {read_spef $spef} message] || $message ne "1"} {
  fail_parasitics "$spef not read: $message"
}
step parasitics

# A driver left without parasitics fails the check unless its net has no load at all, which is what the router
# leaves for unused outputs (adder carries and SRAM data bits).
set listing [file join $::env(POWER_WORK) [join $::env(POWER_WORKLOADS) _].annotation.rpt]
report_parasitic_annotation -report_unannotated > $listing
set section ""
set dangling 0
set missing {}
set partial {}
set channel [open $listing]
set lines [split [read $channel] "\n"]
close $channel
foreach line $lines {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
      [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr dangling
  } else {
    lappend missing $name
  }
}
puts "PARASITICS $spef: [llength $missing] loaded drivers unannotated, [llength $partial] partly annotated,\
  $dangling unloaded outputs without parasitics"
if {[llength $missing] || [llength $partial]} {
  fail_parasitics "nets without parasitics, first [lrange [concat $missing $partial] 0 4]"
}

# POWER AT THE SLOW CORNER, WITH PARASITICS
# The timer keeps the power that it found before the parasitics were read, so each workload's activity is read
# again, which makes it compute afresh.
foreach workload $::env(POWER_WORKLOADS) {
  read_activity $workload
  report_workload $workload with_parasitics
}
