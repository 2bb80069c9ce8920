# FIRST PLACEMENT
# The pins are fixed, so the flow skips its placement without them. Chains are
# stitched by location, so the cells get a rough place here first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# CLOCK DOMAINS
# A flop's domain is the clock port reached back through gates, buffers and inverters.
proc clock_port {net} {
  global clock_port_of
  set start [$net getName]
  if {[info exists clock_port_of($start)]} {
    return $clock_port_of($start)
  }
  set port ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_port_of($start) $port
  return $port
}

set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[clock_port [[$inst findITerm CLK] getNet]] eq "ring_clk"} {
    lappend ring_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# CHAIN LENGTHS
# Every chain holds the same number of flops, within one. Ring-domain flops head the
# first chains, south to north, and the rest of each chain is its quota of core flops.
set chain_count [llength [get_ports scan_in*]]
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
set ring_flops [lsort -real -index 2 $ring_flops]
set ring_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set take [expr {min($length, [llength $ring_flops] - $ring_next)}]
  set heads($chain) [lrange $ring_flops $ring_next [expr {$ring_next + $take - 1}]]
  set quota($chain) [expr {$length - $take}]
  incr ring_next $take
}

# CLOCK CLUSTERS
# A hop between flops on different clock gates, or on far leaves of one gate, sees the skew
# between them and takes hold buffers. Core flops are therefore walked in clusters: the flops of
# one gate, cut in halves along their longer side until a cluster holds at most cluster_size, about
# what one leaf of the tree will clock.
set cluster_size 16

proc split_cluster {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lsort -real [lmap entry $members {lindex $entry 1}]]
  set ys [lsort -real [lmap entry $members {lindex $entry 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set members [lsort -real -index $axis $members]
  set half [expr {[llength $members] / 2}]
  return [concat [split_cluster [lrange $members 0 [expr {$half - 1}]] $size] \
            [split_cluster [lrange $members $half end] $size]]
}

set gates [dict create]
foreach entry $core_flops {
  dict lappend gates [[[[lindex $entry 0] findITerm CLK] getNet] getName] $entry
}
set clustered {}
set cluster_id 0
dict for {gate members} $gates {
  foreach cluster [split_cluster $members $cluster_size] {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $cluster {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set center_x [expr {$sum_x / [llength $cluster]}]
    set center_y [expr {$sum_y / [llength $cluster]}]
    foreach entry $cluster {
      lappend clustered [list {*}$entry $cluster_id $center_x $center_y]
    }
    incr cluster_id
  }
}
utl::info FLW 931 "scan order: [llength $core_flops] core flops on [dict size $gates] clock nets in $cluster_id clusters"

# CORE BANDS
# Clusters are dealt into horizontal bands, one a chain, south to north by their centres, and a
# cluster stays whole except where a band ends. A band is walked in an even number of lanes, east
# and back west, so that its chain starts and ends near the scan pins on the west edge. Within a
# lane the clusters go by their centres and the flops of a cluster by their own place.
set lane_height 4.32
set core_flops [lsort -integer -index 3 $clustered]
set core_flops [lsort -real -index 5 $core_flops]
set core_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $core_flops $core_next [expr {$core_next + $quota($chain) - 1}]]
  incr core_next $quota($chain)
  set body($chain) {}
  if {[llength $band] == 0} {
    continue
  }
  set band_height [expr {[lindex $band end 5] - [lindex $band 0 5]}]
  set lanes [expr {2 * max(1, round($band_height / (2 * $lane_height)))}]
  set lane_size [expr {int(ceil([llength $band] / double($lanes)))}]
  set lane_of [dict create]
  set count 0
  foreach entry $band {
    set cluster [lindex $entry 3]
    if {![dict exists $lane_of $cluster]} {
      dict set lane_of $cluster [expr {min($lanes - 1, $count / $lane_size)}]
    }
    incr count
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members {}
    foreach entry $band {
      if {[dict get $lane_of [lindex $entry 3]] == $lane} {
        lappend members $entry
      }
    }
    set direction [expr {$lane % 2 == 0 ? "-increasing" : "-decreasing"}]
    set members [lsort -real $direction -index 1 $members]
    set members [lsort -integer -index 3 $members]
    set members [lsort -real $direction -index 4 $members]
    lappend body($chain) {*}$members
  }

  # A chain never ends on the first stage of a synchronizer, whose output goes metastable.
  set last [expr {[llength $body($chain)] - 1}]
  set swap $last
  while {$swap > 0 && [string match *stage_first* [[lindex $body($chain) $swap 0] getName]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $body($chain) $swap]
    set body($chain) [lreplace $body($chain) $swap $swap [lindex $body($chain) $last]]
    set body($chain) [lreplace $body($chain) $last $last $moved]
  }
}

# STITCHING
# Scan flops have only QN, so every stage inverts. After the ring-domain heads a
# low-transparent lockup latch on the ring clock holds the data for the core flops.
proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [scan_net "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  if {[llength $heads($chain)] > 0} {
    set last_ring [lindex $heads($chain) end 0]
  }
  set index 0
  foreach entry [concat $heads($chain) $body($chain)] {
    set inst [lindex $entry 0]
    if {$index == [llength $heads($chain)] && $index > 0} {
      regexp {_ASAP7_75t_(\w+)$} [[$last_ring getMaster] getName] -> flavour
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavour] "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_ring findITerm CLK] getNet]
      set previous [scan_net "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$last_ring getLocation]
      $latch setPlacementStatus PLACED
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [scan_net "scan_link_${chain}_$index"]
      $output connect $previous
    }
    incr index
  }

  # The scan output was tied low until now. Its tie cell goes once nothing else reads it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set readers 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  utl::info FLW 930 "scan chain $chain: $index flops, [llength $heads($chain)] of them on ring_clk"
}

# The lockup latches need their supplies like every other cell.
global_connect

