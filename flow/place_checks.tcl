source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 1_2_yosys.sdc

# A deliberately broken SDC may be read on top, to show that the check fails on it.
if {[info exists ::env(PLACE_CHECK_EXTRA_SDC)]} {
  read_sdc $::env(PLACE_CHECK_EXTRA_SDC)
}

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "MISS  $message"
  incr failures
}

# CONSTRAINTS
# The project SDC is read afresh on the placed netlist; the log of this step is also searched for names that
# match nothing. Only the first stages of the reset synchronizers may stay unconstrained: the reset pins have
# no input delay and are bounded by set_max_delay alone.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are*" $line]} {
    continue
  }
  if {[regexp {^u_(core|ring)_reset(_core|_ring)?_sync\.stage_first\S*/D$} $line]} {
    continue
  }
  fail "timing setup: $line"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
    if {$other ne $inst && !$apart} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "macros checked: [llength $macros]"

# PLACEMENT
with_output_to_variable placement_report {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_report]} {
  fail "check_placement: [string trim $placement_report]"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
puts "unconnected supply pins: $open_supplies"
if {$open_supplies > 10} {
  fail "$open_supplies supply pins unconnected in all"
}

if {$failures > 0} {
  puts "PLACE CHECKS FAILED: $failures"
  exit 1
}
puts "PLACE CHECKS PASSED"
