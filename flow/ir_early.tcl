source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# LAYER RESISTANCE
# The platform leaves M8 and M9 without resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FULL-LOAD POWER
# With no workload activity at placement, every data net toggles in one cycle of five and
# the clocks in every cycle. The tree is not built yet, so its power is missing here.
# Each SRAM is enabled every cycle at the estimated power.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { set_pdnsim_inst_power -inst [$inst getName] -power 4.0e-3 -corner slow }
    fakeram_256x64   { set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 -corner slow }
  }
}
report_power -corner slow

# CLOCK NETS WITHOUT A TREE
# Before the tree is built, one clock gate drives its whole domain and would draw all of
# that clock's switching power through a single rail. Repair has buffered every data net,
# so only clock nets still have more than 64 loads: their switching power is dealt out
# to the sinks, near which the tree's last buffers will stand.
set corner [sta::find_corner slow]
foreach net [$block getNets] {
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] <= 64 || $driver eq "" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [sta::instance_power [sta::find_instance [$driver getName]] $corner] internal switching leakage total
  set_pdnsim_inst_power -inst [$driver getName] -power [expr {$total - $switching}] -corner slow
  set share [expr {$switching / [llength $loads]}]
  foreach load $loads {
    if {[$load isBlock]} {
      continue
    }
    set load_total [lindex [sta::instance_power [sta::find_instance [$load getName]] $corner] 3]
    set_pdnsim_inst_power -inst [$load getName] -power [expr {$load_total + $share}] -corner slow
  }
  utl::info FLW 950 "[$net getName]: [format %.3f [expr {$switching * 1e3}]] mW of clock power spread over [llength $loads] sinks"
}

# BUMP SOURCES
# The feed points that the grid script wrote for sign-off become the solver's sources,
# each the width of a top strap.
set supply 0.63
set volts(VDD) $supply
set volts(VSS) 0.0
set sources [open $::env(REPORTS_DIR)/power_sources.toml]
set net ""
foreach line [split [read $sources] "\n"] {
  if {[regexp {^(VDD|VSS) = } $line -> net]} {
    set vsrc($net) [open $::env(OBJECTS_DIR)/$net.vsrc w]
  } elseif {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    puts $vsrc($net) "$x, $y, 1.6, $volts($net)"
  }
}
close $sources
close $vsrc(VDD)
close $vsrc(VSS)

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(OBJECTS_DIR)/$net.vsrc \
    -voltage_file $::env(REPORTS_DIR)/ir_early_$net.csv
}
