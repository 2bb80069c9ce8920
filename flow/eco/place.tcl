source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source [file join [file dirname [info script]] common.tcl]

# NEW CELLS
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells $inst
  }
}

# REGISTERS ON A GATED CLOCK
# A new register behind a clock gate starts at the centre of the registers that the gate's tree already
# clocks, where its leaves are, so that its clock wire stays as short as theirs.
proc gate_sinks_center {gate} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pair [tree_registers [[$gate findITerm GCLK] getNet]] {
    foreach inst [lindex $pair 1] {
      if {[$inst isPlaced]} {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  return [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]]
}

foreach inst $new_cells {
  set property [odb::dbStringProperty_find $inst eco_clock]
  if {$property ne "NULL" && ![string match port:* [$property getValue]]} {
    $inst setLocation {*}[gate_sinks_center [$block findInst [$property getValue]]]
    $inst setPlacementStatus PLACED
  }
}

# FIRST PLACES
# Each new cell starts at the centre of the placed cells that share its nets, so that it lands next to
# its loads and drivers. Cells that only meet other new cells take their place in a later pass. A net
# whose buffer tree holds more than 24 pins (resets, selects) would pull a cell to wherever its root
# stands, so it counts only in the last pass, for a cell that has no other neighbour.
proc tree_pins {net} {
  global tree_pins_of
  set name [$net getName]
  if {![info exists tree_pins_of($name)]} {
    set count 0
    foreach member [buffer_tree $net] {
      incr count [llength [$member getITerms]]
    }
    set tree_pins_of($name) $count
  }
  return $tree_pins_of($name)
}

proc first_places {new_cells} {
  set max_pins 24
  for {set pass 1} {$pass <= 9} {incr pass} {
    if {$pass == 9} {
      set max_pins 1000000
    }
    set placed_now {}
    foreach inst $new_cells {
      if {[$inst isPlaced]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[tree_pins $net] > $max_pins} {
          continue
        }
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour isPlaced] && $neighbour ni $placed_now} {
            lassign [center $neighbour] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        lappend placed_now $inst
      }
    }
  }
  set unplaced [llength [lmap inst $new_cells {expr {[$inst isPlaced] ? [continue] : $inst}}]]
  if {$unplaced > 0} {
    utl::error FLW 985 "$unplaced new cells meet no placed cell"
  }
}

# TAPS OF BUFFERED NETS
# The patch connects to a signal at the net that it names, often the root of a buffer tree (the core
# reset, for one), far from the new cell. Each input of a new cell moves to the net of that tree whose
# buffer stands nearest to the cell, which carries the same value.
proc buffer_tree {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc choose_taps {new_cells} {
  set moved 0
  set touched {}
  foreach inst $new_cells {
    lassign [center $inst] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [string match eco_net_* [$net getName]] || [[$iterm getMTerm] getName] in {SE SI CLK}} {
        continue
      }
      set best $net
      set best_distance -1
      foreach candidate [buffer_tree $net] {
        set driver [driver_of $candidate]
        if {$driver eq "" || [llength [$candidate getBTerms]] > 0} {
          continue
        }
        lassign [center $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        lappend touched [$net getName] [$best getName]
        incr moved
      }
    }
  }
  note_touched $touched
  return $moved
}

first_places $new_cells
set moved [choose_taps $new_cells]
foreach inst $new_cells {
  if {[odb::dbStringProperty_find $inst eco_clock] eq "NULL"} {
    $inst setPlacementStatus NONE
  }
}
first_places $new_cells
utl::info FLW 998 "$moved inputs of new cells moved to a nearer tap of their buffer tree"
set targets [dict create]
foreach inst $new_cells {
  dict set targets [$inst getName] [center $inst]
}

# LEGALIZATION
legalize_new
check_placement -verbose

# The distance of each new cell from its first place shows how crowded its neighbourhood was.
set worst 0.0
set total 0.0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [center $inst] to_x to_y
  set moved [expr {(abs($to_x - $x) + abs($to_y - $y)) / double($dbu)}]
  set total [expr {$total + $moved}]
  set worst [expr {max($worst, $moved)}]
}
utl::info FLW 986 "placed [llength $new_cells] new cells, [format %.2f [expr {$total / max(1, [llength $new_cells])}]] um\
  from their first place on average, [format %.2f $worst] um at most"
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
