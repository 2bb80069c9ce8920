source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source [file join [file dirname [info script]] common.tcl]

# TREE LEAVES
# The leaves below a start net are the nets that clock a register. Only registers count as sinks.
proc leaves {start} {
  return [lmap pair [tree_registers $start] {lindex $pair 0}]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# NEW REGISTERS
# Each new register joins the nearest leaf of the tree that synthesis put it on: the counters' gate or
# the ungated clock, if that leaf has room. A leaf holds at most as many sinks as the largest leaf
# that the tree builder made. Registers that find no room within 10 um are grouped by place, up to
# that size, and each group gets a leaf buffer of its own, of the nearest leaf's master, driven from
# the net that drives that leaf's buffer, so that it sits at the same depth of the tree.
set by_clock [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst eco_clock]
  if {$property ne "NULL"} {
    dict lappend by_clock [$property getValue] $inst
  }
}

proc nearest_leaf {found x y} {
  set best ""
  set best_distance 0
  foreach net $found {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [center $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set joined 0
set touched {}
set new_buffers {}
set reach [expr {10 * $dbu}]
dict for {clock registers} $by_clock {
  if {[string match port:* $clock]} {
    set root [[$block findBTerm [string range $clock 5 end]] getNet]
  } else {
    set root [[[$block findInst $clock] findITerm GCLK] getNet]
  }
  set found [leaves $root]
  set largest 0
  foreach net $found {
    set largest [expr {max($largest, [sink_count $net])}]
  }
  utl::info FLW 987 "clock $clock: [llength $found] leaves, at most $largest sinks a leaf, [llength $registers] new registers"

  set homeless {}
  foreach inst $registers {
    lassign [nearest_leaf $found {*}[center $inst]] best distance
    if {$distance <= $reach && [sink_count $best] < $largest} {
      [$inst findITerm CLK] connect $best
      lappend touched [$best getName]
      utl::info FLW 989 "[$inst getName] on [$best getName], [format %.1f [expr {$distance / double($dbu)}]] um from its driver"
      incr joined
    } else {
      lappend homeless [list $inst {*}[center $inst]]
    }
  }

  set homeless [lsort -integer -index 2 [lsort -integer -index 1 $homeless]]
  for {set first 0} {$first < [llength $homeless]} {incr first $largest} {
    set group [lrange $homeless $first [expr {$first + $largest - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set model [driver_of [lindex [nearest_leaf $found $x $y] 0]]
    set index [llength $new_buffers]
    set buffer [odb::dbInst_create $block [$model getMaster] clkbuf_eco_$index]
    set leaf [odb::dbNet_create $block clknet_eco_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $leaf
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_buffers $buffer
    lappend touched [$leaf getName] [[[$model findITerm A] getNet] getName]
    foreach entry $group {
      [[lindex $entry 0] findITerm CLK] connect $leaf
      incr joined
    }
    utl::info FLW 988 "leaf buffer clkbuf_eco_$index ([[$model getMaster] getName]) for [llength $group] registers,\
      driven with [$model getName]"
  }
}

# The leaf buffers take free sites beside their registers.
if {[llength $new_buffers] > 0} {
  legalize_new
}

# SCAN ENABLE
# The new registers take the scan enable net of their nearest scan flop, a leaf of the scan_en tree.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne "NULL"} {
    lappend scan_flops [list $inst {*}[center $inst]]
  }
}
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst eco_clock] eq "NULL"} {
    continue
  }
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach entry $scan_flops {
    lassign $entry other other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend touched [[[$best findITerm SE] getNet] getName]
}
note_touched $touched

global_connect
utl::info FLW 991 "$joined new registers joined the clock tree, [llength $new_buffers] leaf buffers added"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
