source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RECOVERY_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The hold repair extracted the routed design last as sign-off does, and a change of flavour moves
# no wire, so its parasitics hold for the whole stage.
set spef $::env(RESULTS_DIR)/[file rootname $::env(RECOVERY_INPUT)].spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

proc limit_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc report_state {label} {
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  utl::info FLW 975 "$label: RVT [dict get $flavours R], LVT [dict get $flavours L],\
    SLVT [dict get $flavours SL]; setup [format %.2f [worst_slack -max]] ps,\
    hold [format %.2f [worst_slack -min]] ps; slew, capacitance and fanout violations [limit_counts]"
}

# CANDIDATES
# Clock gates, the tree's buffers and the SRAM clock feeds keep the flavours that the tree was
# balanced with, and so does every cell that drives a clock net.
proc candidate {inst from} {
  set master [[$inst getMaster] getName]
  if {![string match *_75t_$from $master] || [string match ICG* $master]
      || [regexp {^(clkbuf|clkload|clknet|sram_clock)} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc worst_of {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

proc largest_of {pins property} {
  set largest 0.0
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $largest} {
      set largest $value
    }
  }
  return $largest
}

# RECOVERY
# Cells whose outputs keep more setup slack than a threshold swap to the next slower flavour, in
# batches from the largest slack down. The flavours of a cell share footprint and pins, so no wire
# changes. A cell goes back if its output slew at SS then lies above RECOVERY_SLEW_PS, which keeps
# a reserve under the library's 320 ps limit that sign-off applies. A batch goes back whole if the
# count of slew, capacitance or fanout violations grows, or if hold at FF falls below the hold
# repair's margin. When setup falls below RECOVERY_SETUP_MARGIN, the batch's cells that now lie on
# short paths go back, and the step ends if that is not enough.
set keep_setup $::env(RECOVERY_SETUP_MARGIN)

# A design that comes to the recovery with less setup than the margin keeps its own worst slack instead,
# so that cells off its critical paths still recover.
set keep_setup [expr {min($keep_setup, [worst_slack -max])}]
set keep_hold $::env(HOLD_ECO_MARGIN)
set slew_limit $::env(RECOVERY_SLEW_PS)
set thresholds {300 240 190 150 120 100 85 70 60 50 45 40 35 30}

# Cells of a batch that fail a test go back to their old master and are not tried again.
proc take_back {batch test refused_name} {
  upvar $refused_name refused
  set kept {}
  foreach entry $batch {
    lassign $entry inst master pins
    if {[$test $pins]} {
      $inst swapMaster $master
      dict set refused [$inst getName] 1
    } else {
      lappend kept $entry
    }
  }
  return $kept
}

proc slew_over {pins} {
  return [expr {[largest_of $pins slew_max] > $::slew_limit}]
}

proc setup_short {pins} {
  set slack [worst_of $pins slack_max]
  return [expr {$slack ne "" && $slack < $::keep_setup + 10.0}]
}

# Parts of a batch that was taken back, each swapped and judged as a batch is; a part that fails is split
# again down to RECOVERY_SPLIT cells, and then refused.
proc retry_in_parts {batch from to counts_before hold_floor refused_name} {
  upvar $refused_name refused
  global keep_setup db
  set size [llength $batch]
  if {$size <= $::env(RECOVERY_SPLIT)} {
    foreach entry $batch {
      dict set refused [[lindex $entry 0] getName] 1
    }
    return 0
  }
  set kept 0
  set step [expr {($size + 3) / 4}]
  for {set first 0} {$first < $size} {incr first $step} {
    set part {}
    foreach entry [lrange $batch $first [expr {$first + $step - 1}]] {
      lassign $entry inst master pins
      $inst swapMaster [$db findMaster [regsub "_75t_$from\$" [$master getName] "_75t_$to"]]
      lappend part $entry
    }
    set part [take_back $part slew_over refused]
    if {[worst_slack -max] < $keep_setup} {
      set part [take_back $part setup_short refused]
    }
    set grown 0
    foreach now [limit_counts] was $counts_before {
      if {$now > $was} {
        set grown 1
      }
    }
    if {$grown || [worst_slack -min] < $hold_floor || [worst_slack -max] < $keep_setup} {
      foreach entry $part {
        lassign $entry inst master pins
        $inst swapMaster $master
      }
      incr kept [retry_in_parts $part $from $to $counts_before $hold_floor refused]
    } else {
      incr kept [llength $part]
    }
  }
  return $kept
}

proc recover_flavour {from to} {
  global keep_setup keep_hold slew_limit thresholds db block
  set swapped 0
  set refused [dict create]
  set counts_before [limit_counts]
  set hold_floor [expr {min($keep_hold, [worst_slack -min])}]
  foreach threshold $thresholds {
    if {$threshold < $keep_setup} {
      break
    }
    set batch {}
    foreach inst [$block getInsts] {
      if {[dict exists $refused [$inst getName]] || ![candidate $inst $from]} {
        continue
      }
      set pins [output_pins $inst]
      set slack [worst_of $pins slack_max]
      set slower [$db findMaster [regsub "_75t_$from\$" [[$inst getMaster] getName] "_75t_$to"]]
      if {$slack ne "" && $slack > $threshold && $slower ne "NULL"} {
        lappend batch [list $inst [$inst getMaster] $pins]
        $inst swapMaster $slower
      }
    }

    # Slew of each swapped cell, then setup on the batch's paths
    set batch [take_back $batch slew_over refused]
    set setup [worst_slack -max]
    if {$setup < $keep_setup} {
      set batch [take_back $batch setup_short refused]
      set setup [worst_slack -max]
    }

    # Limits and hold over the whole design
    set counts [limit_counts]
    set hold [worst_slack -min]
    set grown 0
    foreach now $counts was $counts_before {
      if {$now > $was} {
        set grown 1
      }
    }
    if {$grown || $hold < $hold_floor || $setup < $keep_setup} {
      foreach entry $batch {
        lassign $entry inst master pins
        $inst swapMaster $master
      }
      utl::info FLW 976 "$from to $to below $threshold ps taken back: setup [format %.2f $setup] ps,\
        hold [format %.2f $hold] ps, violations $counts"
      if {![info exists ::env(RECOVERY_SPLIT)]} {
        break
      }

      # A batch taken back is tried again in parts, and a part that still fails goes back for good.
      set kept [retry_in_parts $batch $from $to $counts_before $hold_floor refused]
      incr swapped $kept
      utl::info FLW 978 "$from to $to above $threshold ps in parts: $kept cells, setup\
        [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps, [dict size $refused] refused"
      continue
    }
    incr swapped [llength $batch]
    utl::info FLW 977 "$from to $to above $threshold ps: [llength $batch] cells, setup [format %.2f $setup] ps,\
      hold [format %.2f $hold] ps, [dict size $refused] refused"
  }
  utl::info FLW 972 "power recovery: $swapped cells from $from to $to"
}

puts "BEFORE RECOVERY"
report_state "before recovery"
report_power -corner slow
recover_flavour SL L
recover_flavour L R
puts "AFTER RECOVERY"
report_state "after recovery"
report_power -corner slow
foreach corner {slow fast} {
  puts "LIMITS AT CORNER $corner"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
}
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(RECOVERY_OUTPUT)
