set step $::env(HANDOFF_STEP)
set output $::env(HANDOFF_DIR)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set routing_layers {M1 M2 M3 M4 M5 M6 M7}

# CHECKS
# Delay at the smallest slew and load of each clock-to-output arc, keyed by pin, clock, early or
# late, and edge. The early arcs are the groups with an sdf_cond.
proc clock_to_output {file} {
  set arcs {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    switch -regexp -matchvar match -- $line {
      {^\s*(?:pin|bus)\("([^"]+)"\)} { set pin [lindex $match 1] }
      {related_pin : "([^"]+)"} { set clock [lindex $match 1]; set launch 0; set timing late }
      {timing_type : rising_edge} { set launch 1 }
      {sdf_cond} { set timing early }
      {^\s*(cell_rise|cell_fall)\(} { set table [lindex $match 1] }
      {^\s*values\("([-0-9.]+)} {
        if {$launch && [info exists table]} {
          dict set arcs "$pin $clock $timing $table" [lindex $match 1]
        }
        unset -nocomplain table
      }
    }
  }
  close $channel
  return $arcs
}

if {$step eq "check"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_lef $output/frs.lef
  read_def $output/frs.def
  set failures 0

  # Netlist ports against abstract pins
  set ports {}
  set netlist [open $output/frs.v]
  while {[gets $netlist line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    if {[regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> high low name]} {
      if {$high eq ""} {
        lappend ports $name
        continue
      }
      for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
        lappend ports "$name\[$index\]"
      }
    }
  }
  close $netlist

  set master [[ord::get_db] findMaster frs]
  set pins {}
  set supplies {}
  set layers {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
      continue
    }
    lappend pins [$term getName]
    foreach shape [$term getMPins] {
      foreach box [$shape getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set missing [lmap port $ports { if {$port in $pins} continue; set port }]
  set extra [lmap pin $pins { if {$pin in $ports} continue; set pin }]
  puts "LEF pins [llength $pins], netlist ports [llength $ports], missing from the LEF [llength $missing], not in the netlist [llength $extra]"
  if {[llength $missing] || [llength $extra] || ![llength $ports]} {
    puts "ERROR: pin lists differ, missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    incr failures
  }

  # Signal pin layers and supply pins
  set layers [lsort -unique $layers]
  puts "LEF signal pin layers $layers, supply pins [lsort $supplies]"
  if {[llength [lmap layer $layers { if {$layer in $routing_layers} continue; set layer }]]} {
    puts "ERROR: the abstract has signal pins off M1 to M7"
    incr failures
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    puts "ERROR: the abstract lacks the VDD and VSS pins"
    incr failures
  }

  # Abstract size against the die
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lef_size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  set def_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts "LEF size $lef_size um, DEF die $def_size um"
  if {$lef_size ne $def_size} {
    puts "ERROR: the abstract's size differs from the die"
    incr failures
  }

  # Clock to output, fast against slow
  set slow [clock_to_output $output/frs_slow.lib]
  set fast [clock_to_output $output/frs_fast.lib]
  set slower [lmap arc [dict keys $slow] {
    if {[dict exists $fast $arc] && [dict get $fast $arc] < [dict get $slow $arc]} continue
    set arc
  }]
  puts "clock-to-output arcs: slow [dict size $slow], fast [dict size $fast], not faster at fast [llength $slower]"
  set late [lsort [lsearch -all -inline [dict keys $slow] "* late cell_rise"]]
  set spacing [expr {max(1, [llength $late] / 8)}]
  for {set index 0} {$index < [llength $late]} {incr index $spacing} {
    set arc [lindex $late $index]
    set fast_delay [expr {[dict exists $fast $arc] ? [dict get $fast $arc] : "none"}]
    puts [format "  %-48s slow %8s ps  fast %8s ps" $arc [dict get $slow $arc] $fast_delay]
  }
  if {[llength $slower] || ![dict size $slow] || [dict size $slow] != [dict size $fast]} {
    puts "ERROR: the fast view is not faster on every clock-to-output arc, [lrange $slower 0 4]"
    incr failures
  }
  exit [expr {$failures > 0}]
}

# CORNERS
# Each timing view is written in a session with its own corner alone, so that no delay of the
# other corner can enter it. The constraints are written with both corners, as sign-off reads
# them, since the port budgets follow the tree's mean arrival.
set corners [expr {$step in {slow fast} ? $step : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# ROUTED DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
# Each corner takes sign-off's extraction of the final layout.
foreach corner $corners {
  read_spef -corner $corner $output/frs_[dict get {slow SS fast FF} $corner].spef
}

# CONSTRAINTS
# The modes are read as sign-off reads them, after the clock tree, with scan enable held low in
# func. The timing views are written without the driving cells.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) [expr {$step eq "shift" ? "shift" : "func"}]
if {$step in {slow fast}} {
  set ::env(HANDOFF_NO_DRIVERS) 1
}
set mode_sdc $constraints/frs_$::env(SIGNOFF_MODE).sdc
if {$::env(SIGNOFF_MODE) eq "func" && [info exists ::env(HANDOFF_FUNC_SDC)]} {
  set mode_sdc $::env(HANDOFF_FUNC_SDC)
}
read_sdc $mode_sdc

# VIEWS
if {$step in {slow fast}} {
  write_timing_model -corner $step -library_name frs_$step -cell_name frs $output/frs_$step.lib
  exit
}
write_sdc -no_timestamp $output/frs_$::env(SIGNOFF_MODE).sdc
if {$step eq "shift"} {
  exit
}

# ABSTRACT
# The abstract keeps the supply pins on M9 and the obstructions of M8 and M9, where the block's
# straps lie under the bumps, as well as the signal pins on M1 to M7.
write_abstract_lef -bloat_occupied_layers $output/frs.lef
