# SHARED BY THE ECO STEPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Every step adds the nets whose pins it changed to a property of the block, and the route step
# routes those nets again.
proc note_touched {names} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block eco_touched_nets]
  if {$property eq "NULL"} {
    set property [odb::dbStringProperty_create $block eco_touched_nets ""]
  }
  $property setValue [lsort -unique [concat [$property getValue] $names]]
}

proc touched_nets {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block eco_touched_nets]
  if {$property eq "NULL"} {
    return {}
  }
  return [$property getValue]
}

# Every cell of the start database carries the property eco_start. Start cells are LOCKED while
# buffers are added and while new cells are legalized, so that only new cells move: repair legalizes
# the buffers that it adds, and that pushed start cells a site aside. They are free only for threshold
# swaps, which keep a cell's size and place.
proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_start] ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
        && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_start] ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc legalize_new {} {
  lock_start_cells
  detailed_placement
  unlock_start_cells
}

# The new cells of the patch: copied gates, new registers, leaf buffers and what repair added.
proc new_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_start] eq "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Repair may change the new cells and the drivers of the old nets that the patch touched, since those
# nets now carry more wire and pins than the start database sized them for. Registers, clock gates,
# latches and macros stay.
proc patch_cells {new_cells} {
  set names [lmap inst $new_cells {$inst getName}]
  foreach name [touched_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && ![regexp {^(SDF|DFF|ICG|DLL|fakeram)} [[$driver getMaster] getName]]} {
      lappend names [$driver getName]
    }
  }
  return [lsort -unique $names]
}

proc patch_nets {} {
  set names {}
  foreach name [touched_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [concat $names [lmap net [[ord::get_db_block] getNets] \
    {expr {[string match eco_net_* [$net getName]] ? [$net getName] : [continue]}}]]
}

proc worst_of_patch {} {
  global block
  set touched [dict create]
  foreach name [touched_nets] {
    dict set touched $name 1
  }
  set worst 1e9
  set worst_pin ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master]} {
      continue
    }
    foreach pin {D ENA} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {![dict exists $touched [[$iterm getNet] getName]]} {
        continue
      }
      set slack [get_property [get_pins [$iterm getName /]] slack_max]
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [$iterm getName /]
      }
    }
  }
  return [list $worst $worst_pin]
}


# PARASITICS
# As in the hold repair: the routed design is written as DEF and extracted with sign-off's rules,
# and the constraints are read again once the parasitics are in.
proc extract_routed {spef} {
  set ::env(EXTRACT_DEF) [file rootname $spef].def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec {*}$::env(EXTRACT_COMMAND) > [file rootname $spef].extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(TREE_SDC_FILE)
}

# The cells whose master or place differ from a snapshot, and the nets on their pins.
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc changed_since {cells} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# CLOCK TREE
# The registers below a start net, net by net in the order of a walk down the tree's buffers and
# inverters. The walk stops at clock gates, so that the ungated tree holds only the registers of the
# ungated clock.
proc tree_registers {start} {
  set found {}
  set queue [list $start]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $inst
      }
    }
    if {[llength $registers] > 0} {
      lappend found [list $net $registers]
    }
  }
  return $found
}

# REROUTING
# The wires of the touched nets are taken off inside an incremental global route. With
# reconnect set, each net's driver is disconnected and connected again as well, which marks a net
# whose pins changed in an earlier session for the global router.
proc unroute_touched {reconnect} {
  set block [ord::get_db_block]
  set count 0
  foreach name [touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {$reconnect} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne ""} {
        $driver disconnect
        $driver connect $net
      }
    }
    incr count
  }
  return $count
}

# The nets on the pins of changed cells lose their wires and join the touched nets.
proc unroute_cells {insts} {
  set touched {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  set touched [lsort -unique $touched]
  note_touched $touched
  return $touched
}
