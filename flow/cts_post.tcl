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

proc tree_root {net} {
  while {[is_clock_buffer [net_driver $net]]} {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
  }
  return $net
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

proc place_cell {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Nets of a tree, best first by arrival plus the wire to a point, then the two nearest ones.
proc tap_nets {root x y count wire_cost} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set candidates {}
  foreach net [tree_nets $root] {
    if {[string match sram_clock_* [$net getName]]} {
      continue
    }
    set driver_pin [net_driver $net]
    lassign [[$driver_pin getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set driver_name "[[$driver_pin getInst] getName]/[[$driver_pin getMTerm] getName]"
    set arrival [get_property [get_pins $driver_name] arrival_min_rise]
    lappend candidates [list $net [expr {$arrival + $wire_cost * $distance}] $distance]
  }
  set nets [list $root]
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$count - 1}]] {
    lappend nets [lindex $candidate 0]
  }
  foreach candidate [lrange [lsort -real -index 2 $candidates] 0 1] {
    lappend nets [lindex $candidate 0]
  }
  return [lsort -unique $nets]
}

# The first buffer behind a tapped net is shared by every feed from that net, because the
# extra input pins would otherwise slow the net for all registers below it.
proc tap_buffer {net master} {
  set block [ord::get_db_block]
  if {[dict exists $::sram_clock_taps [$net getName]]} {
    return [dict get $::sram_clock_taps [$net getName]]
  }
  set index [dict size $::sram_clock_taps]
  set buffer [odb::dbInst_create $block $master sram_clock_tap_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_tap_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_cell $buffer {*}[[[net_driver $net] getInst] getLocation]
  dict set ::sram_clock_taps [$net getName] $output
  return $output
}

# A feed runs from a tapped net to a point through repeaters, first along the row of the tap and
# then up the column of the point, which keeps clear of the macros. Returns the net at the point
# and the cells and nets that were added.
proc build_feed {tap x y name master spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set from [tap_buffer $tap $master]
  lassign [[[net_driver $tap] getInst] getLocation] start_x start_y
  set across [expr {abs($x - $start_x)}]
  set distance [expr {$across + abs($y - $start_y)}]
  set count [expr {int(ceil($distance / ($spacing * $dbu)))}]
  set insts {}
  set nets {}
  for {set step 1} {$step < $count} {incr step} {
    set along [expr {$distance * $step / $count}]
    if {$along <= $across} {
      set buffer_x [expr {$start_x + ($x > $start_x ? 1 : -1) * $along}]
      set buffer_y $start_y
    } else {
      set buffer_x $x
      set buffer_y [expr {$start_y + ($y > $start_y ? 1 : -1) * ($along - $across)}]
    }
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$step]
    set output [odb::dbNet_create $block ${name}_$step]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $output
    place_cell $buffer $buffer_x $buffer_y
    lappend insts $buffer
    lappend nets $output
    set from $output
  }
  return [list $from $insts $nets]
}

proc remove_feed {insts nets} {
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# FEEDS
# Each SRAM, or the bank gate that clocks only it, hangs on a feed of its own from a net of the
# tree of the gate that clocked it. The root and the nets ranked best are tried, and a larger
# lead than needed costs setup on the SRAM inputs at the slow corner, so the feed with the
# smallest lead that still reaches the aim is kept, or failing that the one with the largest lead.
# Copies of the unit gates fed from the block gate's tree led by 25 to 51 ps, but the
# equivalence check found no answer with them in 12 to 15 minutes, where it passes without them
# in about a minute, so they are not used.
# Nets are ranked by their arrival plus 0.35 ps for each um to the hanging pin, which is about
# what repeated clock wire adds at the fast corner in the placement estimate.
# The estimate is pessimistic for the feeds. The extracted design led by 12 to 39 ps more than
# the estimate, about 0.13 ps for each um of feed, so each trial is credited with that much.
set wire_cost 0.35
set wire_credit 0.13
set tries 4
set repeater_spacing 90.0
set lead_aim 40.0
# The feeds are built of SLVT cells, for the least delay.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set ::sram_clock_taps [dict create]
set hookups {}
set old_nets {}
set index 0
foreach {sram driver pin} $::sram_clock_drivers {
  set sram_clock [[$block findInst $sram] findITerm clk]
  set gate [$block findInst $driver]
  set gate_net [[$gate findITerm $pin] getNet]
  if {[llength [$gate_net getITerms]] == 1} {
    $sram_clock connect $gate_net
    set hanging [$gate findITerm CLK]
    set root [tree_root [$hanging getNet]]
  } else {
    set hanging $sram_clock
    set root $gate_net
  }

  # A pin on a macro edge gets its feed a little outside the macro.
  lassign [$hanging getAvgXY] found pin_x pin_y
  set pin_inst [$hanging getInst]
  if {[[$pin_inst getMaster] isBlock]} {
    set box [$pin_inst getBBox]
    set gap [expr {round(3.0 * $dbu)}]
    set pin_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - $gap : $pin_x + $gap}]
  }

  set trials [tap_nets $root $pin_x $pin_y $tries $wire_cost]
  lappend hookups [list $sram $hanging $pin_x $pin_y $trials sram_clock_$index]
  incr index

  # The branch that the tree built to the bank gate is taken out once every feed is chosen,
  # since its nets may be tried as taps.
  set old_net [$hanging getNet]
  if {$old_net ne "NULL"} {
    $hanging disconnect
    lappend old_nets [$old_net getName]
  }
}

# Feeds that share a tap load each other, so every SRAM is tried a second time with the others in
# place.
set feeds [dict create]
foreach round {1 2} {
  foreach hookup $hookups {
    lassign $hookup sram hanging pin_x pin_y trials name
    if {[dict exists $feeds $sram]} {
      $hanging disconnect
      remove_feed {*}[lrange [dict get $feeds $sram] 1 2]
    }
    set best ""
    set best_lead ""
    foreach trial $trials {
      lassign [build_feed $trial $pin_x $pin_y $name $buffer_master $repeater_spacing] \
        feed insts nets
      $hanging connect $feed
      estimate_parasitics -placement
      lassign [[[net_driver $trial] getInst] getLocation] tap_x tap_y
      set length [expr {(abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / double($dbu)}]
      set lead [expr {[sram_clock_lead $sram] + $wire_credit * $length}]
      $hanging disconnect
      remove_feed $insts $nets
      set better [expr {$best_lead eq ""
        || ($lead >= $lead_aim && ($best_lead < $lead_aim || $lead < $best_lead))
        || ($lead < $lead_aim && $best_lead < $lead_aim && $lead > $best_lead)}]
      if {$better} {
        set best $trial
        set best_lead $lead
      }
    }
    lassign [build_feed $best $pin_x $pin_y $name $buffer_master $repeater_spacing] \
      feed insts nets
    $hanging connect $feed
    dict set feeds $sram [list $best $insts $nets]
  }
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    prune_branch $net
  }
}
dict for {name net} $::sram_clock_taps {
  prune_branch $net
}
estimate_parasitics -placement

foreach hookup $hookups {
  set sram [lindex $hookup 0]
  set source [[[net_driver [lindex [dict get $feeds $sram] 0]] getInst] getName]
  set lead [sram_clock_lead $sram]
  if {$lead < 30.0} {
    utl::warn FLW 961 "$sram: clock leads its input registers by only [format %.1f $lead] ps at the fast corner, fed from $source"
  } else {
    utl::info FLW 960 "$sram: clock leads its input registers by [format %.1f $lead] ps at the fast corner, fed from $source"
  }
}

global_connect

# CONSTRAINTS
# The port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

# TIMING REPAIR
# Setup only. Hold is repaired after detailed routing, on the extracted design. The first pass
# has RVT and LVT, and SLVT is let in only for the ends that the first pass leaves short.
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_hops.tcl]
scan_hop_report "before repair" 20
repair_timing_helper -setup
if {[worst_slack -max] < $::env(SLVT_SETUP_MARGIN)} {
  utl::info FLW 973 "setup repair with SLVT, worst slack [format %.2f [worst_slack -max]] ps with RVT and LVT"
  unset_dont_use $::env(SLVT_CELLS)
  repair_timing_helper -setup
  set_dont_use $::env(SLVT_CELLS)
}
detailed_placement
check_placement -verbose
