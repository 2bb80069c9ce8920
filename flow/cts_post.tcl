# SRAM CLOCK LEAD
# Every SRAM input needs 50 ps of hold, so each SRAM should be clocked at least 30 ps ahead of
# the registers that drive its inputs at the fast corner.
source [file join [file dirname [info script]] sram_clock.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {iterm} {
  return [expr {$iterm ne "" && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}

# The nets of a gate's tree: its output net and every net below it through buffers.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isInputSignal] && [is_clock_buffer $iterm]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Buffers left without loads once a pin has moved are taken out, up to the tree they hung on.
proc prune_branch {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {![is_clock_buffer $driver]} {
      return
    }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Each SRAM hangs on the tree of the gate that clocked it. A bank gate that clocks only its SRAM
# takes the SRAM back and is itself hung on its parent's tree. The hanging pin is driven by a
# buffer of its own, placed at the driver of the chosen net, because its wire and its 25 fF would
# otherwise delay every register below that net (by up to 175 ps at the slow corner).
# Nets are ranked by their arrival plus 0.35 ps for each um to the hanging pin, which is about
# what such wire adds at the fast corner. The first few, the root and the two nearest nets are
# tried, and the one with the largest lead is kept.
set wire_cost 0.35
set tries 4
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach {sram driver pin} $::sram_clock_drivers {
  set sram_clock [[$block findInst $sram] findITerm clk]
  set gate [$block findInst $driver]
  set gate_net [[$gate findITerm $pin] getNet]
  if {[llength [$gate_net getITerms]] == 1} {
    $sram_clock connect $gate_net
    set hanging [$gate findITerm CLK]
    set root [$hanging getNet]
    while {[is_clock_buffer [net_driver $root]]} {
      set root [[[[net_driver $root] getInst] findITerm A] getNet]
    }
  } else {
    set hanging $sram_clock
    set root $gate_net
  }
  lassign [$hanging getAvgXY] found pin_x pin_y

  set candidates {}
  foreach net [tree_nets $root] {
    set driver_pin [net_driver $net]
    lassign [[$driver_pin getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    set driver_name "[[$driver_pin getInst] getName]/[[$driver_pin getMTerm] getName]"
    set arrival [get_property [get_pins $driver_name] arrival_min_rise]
    lappend candidates [list $net [expr {$arrival + $wire_cost * $distance}] $distance]
  }
  set trials [list $root]
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$tries - 1}]] {
    lappend trials [lindex $candidate 0]
  }
  foreach candidate [lrange [lsort -real -index 2 $candidates] 0 1] {
    lappend trials [lindex $candidate 0]
  }

  set old_net [$hanging getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm Y] connect $branch
  if {$old_net ne "NULL"} {
    $hanging disconnect
  }
  $hanging connect $branch
  set buffer_input [$buffer findITerm A]
  incr index

  set best_net ""
  set best_lead ""
  foreach net [lsort -unique $trials] {
    if {[$buffer_input getNet] ne "NULL"} {
      $buffer_input disconnect
    }
    $buffer_input connect $net
    $buffer setLocation {*}[[[net_driver $net] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set lead [sram_clock_lead $sram]
    if {$best_lead eq "" || $lead > $best_lead} {
      set best_net $net
      set best_lead $lead
    }
  }
  if {[$buffer_input getNet] ne $best_net} {
    $buffer_input disconnect
    $buffer_input connect $best_net
    $buffer setLocation {*}[[[net_driver $best_net] getInst] getLocation]
  }
  if {$old_net ne "NULL"} {
    prune_branch $old_net
  }
  estimate_parasitics -placement

  if {$best_lead < 30.0} {
    utl::warn FLW 961 "$sram: clock leads its input registers by only [format %.1f $best_lead] ps at the fast corner"
  } else {
    utl::info FLW 960 "$sram: clock leads its input registers by [format %.1f $best_lead] ps at the fast corner"
  }
}

global_connect

# CONSTRAINTS
# The port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

# TIMING REPAIR
# The HB delay cells fall under the small-cell pattern of DONT_USE_CELLS. Hold repair may use
# them, because they give more delay for their area than buffers.
unset_dont_use [get_lib_cells */HB*]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
