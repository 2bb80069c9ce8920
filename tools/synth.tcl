set out $::env(SYNTH_OUT)

# LIBRARIES
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# Three-Vt mix: SLVT counts a third larger than its LVT and RVT twins, so it is taken only on paths that need it.
set_layout_estimate -figures {leak_price 0.33}

# DESIGN
read_rtl -top frs $::env(SYNTH_RTL)
set_keep_hierarchy -all -across
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS AND CLOCK GATES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# UNIT MAP
set unit_of_module {
  frs_hint_intake queue
  frs_demand_enq queue
  frs_die_queue queue
  frs_channel_arb queue
  frs_cmd_link tracking
  frs_inflight tracking
  frs_host_req lookup
  frs_lookup lookup
  frs_pending lookup
  frs_host_rsp lookup
  frs_fill_rx buffer
  frs_slot_alloc buffer
  frs_page_buffer buffer
  frs_bank buffer
}
set module_of {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == true" *] {
  dict set module_of [get_full_name $instance] [get_property $instance ref_name]
}
set unit_of_instance {}
dict for {name module} $module_of {
  set path [split $name /]
  set depth [llength $path]
  set parent [join [lrange $path 0 end-1] /]
  if {$depth == 1 && $module in {frs_regs frs_ring_node frs_ring_cdc}} {
    dict set unit_of_instance $name ring
  } elseif {$depth == 1 && $module eq "frs_sched"} {
    dict set unit_of_instance $name "scheduler, other"
  } elseif {$depth == 1 && $module eq "frs_data"} {
    dict set unit_of_instance $name "data, other"
  } elseif {$depth == 2 && [dict exists $unit_of_module $module]} {
    dict set unit_of_instance $name [dict get $unit_of_module $module]
  } elseif {$depth == 2 && $module eq "frs_clock_gate" && [dict get $module_of $parent] eq "frs_sched"} {
    dict set unit_of_instance $name queue
  }
}

# SYNTHESIS
synthesize -stages $out/hints
write_hints $out/hints
write_netlist -flat -paths $out/frs.v

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_cell_usage -flat > $out/cells.txt

# UNIT COUNTS
array set threshold {R 0 L 0 SL 0}
set units {queue tracking "scheduler, other" lookup buffer "data, other" ring top total}
set columns {cells flops gates macros area}
foreach unit $units {
  foreach column $columns {
    set count($unit,$column) 0
  }
}
foreach cell [get_cells -hierarchical *] {
  set path [split [get_full_name $cell] /]
  set unit top
  foreach prefix [list [join [lrange $path 0 1] /] [lindex $path 0]] {
    if {[llength $path] > 1 && [dict exists $unit_of_instance $prefix]} {
      set unit [dict get $unit_of_instance $prefix]
      break
    }
  }
  set kind [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $kind -> flavour]} {
    incr threshold($flavour)
  }
  set column cells
  if {[string match DFF* $kind] || [string match SDF* $kind]} {
    set column flops
  } elseif {[string match ICG* $kind]} {
    set column gates
  } elseif {[string match fakeram* $kind]} {
    set column macros
  }
  foreach row [list $unit total] {
    incr count($row,cells)
    if {$column ne "cells"} {
      incr count($row,$column)
    }
    set count($row,area) [expr {$count($row,area) + [get_property $cell area]}]
  }
}

set table [open $out/units.txt w]
puts $table [format "%-18s %8s %8s %6s %6s %10s" unit cells flops gates macros area_um2]
foreach unit $units {
  puts $table [format "%-18s %8d %8d %6d %6d %10.1f" $unit {*}[lmap column $columns {set count($unit,$column)}]]
}
set standard [expr {$threshold(R) + $threshold(L) + $threshold(SL)}]
puts $table ""
puts $table [format "standard cells by threshold: RVT %d, LVT %d, SLVT %d (%.1f%%)" \
  $threshold(R) $threshold(L) $threshold(SL) [expr {100.0 * $threshold(SL) / max(1, $standard)}]]
close $table
