source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source [file join [file dirname [info script]] common.tcl]
set chain_count [llength [get_ports scan_in*]]

proc scan_input {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}

proc scan_output {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
}

# CHAIN TRACE
# A link runs from a flop's QN, through any hold buffers and the inverters that repair put in, to the
# next flop's SI, the lockup latch's D or the scan output. Functional loads of QN are passed over. The
# end of a chain is the input of the scan output's port buffer, never the port itself, because a port
# moved onto a flop's QN would rename that functional net after the port.
proc successor {net chain} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set driver [driver_of $current]
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
          return [list port [$driver findITerm A]]
        }
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        return [list inst $inst]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set next [successor $net $chain]
    if {[llength $next] == 0} {
      utl::error FLW 992 "scan chain $chain breaks after [llength $order] cells"
    }
    lassign $next kind object
    if {$kind eq "port"} {
      return $order
    }
    lappend order $object
    set net [[scan_output $object] getNet]
  }
}

proc flop_count {order} {
  return [llength [lmap inst $order {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chains($chain) [trace_chain $chain]
}

# The core flops of a chain follow its lockup latch, if it has one.
proc core_start {order} {
  set start 0
  set index 0
  foreach inst $order {
    incr index
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set start $index
    }
  }
  return $start
}

# NEW FLOPS
# A new flop joins the chain of the band that holds it, right after the nearest flop of that chain:
# it takes over the link into that flop's successor, and the successor's scan input moves to the
# new flop's QN. Ring-domain flops and the lockup latches keep their places.
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend new_flops $inst
  }
}
set rerouted {}
foreach inst $new_flops {
  lassign [center $inst] x y
  set best_chain -1
  set best_index -1
  set best_distance 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index 0
    set core_from [core_start $chains($chain)]
    foreach other $chains($chain) {
      if {$index >= $core_from} {
        lassign [center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_chain < 0 || $distance < $best_distance} {
          set best_chain $chain
          set best_index $index
          set best_distance $distance
        }
      }
      incr index
    }
  }
  set before [lindex $chains($best_chain) $best_index]
  set next [successor [[scan_output $before] getNet] $best_chain]
  lassign $next kind object
  set target [expr {$kind eq "port" ? $object : [scan_input $object]}]
  set link [$target getNet]
  [$inst findITerm SI] connect $link
  $target disconnect
  $target connect [[$inst findITerm QN] getNet]
  lappend rerouted [$link getName] [[[$inst findITerm QN] getNet] getName]
  set chains($best_chain) [linsert $chains($best_chain) [expr {$best_index + 1}] $inst]
  utl::info FLW 993 "[$inst getName] joins chain $best_chain after [$before getName]"
}

# BALANCE
# The chains are brought back within one flop of each other, the first ones one longer as in the
# stitching. The surplus moves band by band: at the boundary between chains c and c+1 the last flops
# of c move to the head of c+1, or the first flops of c+1 to the tail of c. Both ends lie at the
# west edge beside the scan pins, because every band is walked east and back west, so each move
# changes three links there.
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr total [flop_count $chains($chain)]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target_length($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

proc head_link {chain} {
  global chains
  return [[scan_input [lindex $chains($chain) 0]] getNet]
}

for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  set next_chain [expr {$chain + 1}]
  set surplus [expr {[flop_count $chains($chain)] - $target_length($chain)}]
  if {$surplus == 0} {
    continue
  }
  set scan_out [lindex [successor [[scan_output [lindex $chains($chain) end]] getNet] $chain] 1]
  set tail_net [$scan_out getNet]
  set head [lindex $chains($next_chain) 0]
  set head_net [[scan_input $head] getNet]
  if {[core_start $chains($next_chain)] > 0} {
    utl::error FLW 994 "chain $next_chain starts with ring-domain flops"
  }

  if {$surplus > 0} {
    set first [expr {[llength $chains($chain)] - $surplus}]
    set moved [lrange $chains($chain) $first end]
    set moved_head [lindex $moved 0]
    set cut_net [[scan_input $moved_head] getNet]
    $scan_out disconnect
    $scan_out connect $cut_net
    [scan_input $moved_head] disconnect
    [scan_input $moved_head] connect $head_net
    [scan_input $head] disconnect
    [scan_input $head] connect $tail_net
    set chains($chain) [lrange $chains($chain) 0 [expr {$first - 1}]]
    set chains($next_chain) [concat $moved $chains($next_chain)]
    lappend rerouted [$cut_net getName] [$head_net getName] [$tail_net getName]
  } else {
    set count [expr {-$surplus}]
    set moved [lrange $chains($next_chain) 0 [expr {$count - 1}]]
    set rest_head [lindex $chains($next_chain) $count]
    set cut_net [[scan_input $rest_head] getNet]
    [scan_input $head] disconnect
    [scan_input $head] connect $tail_net
    $scan_out disconnect
    $scan_out connect $cut_net
    [scan_input $rest_head] disconnect
    [scan_input $rest_head] connect $head_net
    set chains($chain) [concat $chains($chain) $moved]
    set chains($next_chain) [lrange $chains($next_chain) $count end]
    lappend rerouted [$cut_net getName] [$head_net getName] [$tail_net getName]
  }
  utl::info FLW 995 "chains $chain and $next_chain: [expr {abs($surplus)}] flops moved\
    [expr {$surplus > 0 ? "to the head of $next_chain" : "to the tail of $chain"}]"
}

# CHECK
# The chains are traced again from the database, and every scan flop must be in exactly one.
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [flop_count [trace_chain $chain]]
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths_sorted [lsort -integer $lengths]
if {$chained != $scan_flops || [lindex $lengths_sorted end] - [lindex $lengths_sorted 0] > 1} {
  utl::error FLW 996 "chains hold $chained of $scan_flops scan flops, lengths $lengths"
}
utl::info FLW 997 "chain lengths $lengths, $chained scan flops, [llength [lsort -unique $rerouted]] scan nets changed"
note_touched [lsort -unique $rerouted]
set report [open $::env(REPORTS_DIR)/eco_scan_nets.txt w]
puts $report [join [lsort -unique $rerouted] "\n"]
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
