source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source [file join [file dirname [info script]] common.tcl]
set db [ord::get_db]

# START CELLS
foreach inst [$block getInsts] {
  odb::dbBoolProperty_create $inst eco_start 1
}

# FUNCTIONAL PATCH
# Each line of the step file is one edit: a new net, a new cell, a pin connection, a new register,
# a register or clock gate input taken over by a new cone, or a gate that no longer drives anything.
# New registers are the scan flops of the masters that synthesis gave, so that they join the chains.
set steps [open $::env(ECO_STEPS)]
set counts [dict create net 0 cell 0 connect 0 flop 0 reconnect 0 remove 0]
set released_nets {}
set touched {}
while {[gets $steps line] >= 0} {
  set words [split [string trim $line]]
  set kind [lindex $words 0]
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 980 "no master $master_name"
      }
      odb::dbInst_create $block $master $name
    }
    flop {
      lassign $words - name master_name clock
      if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        utl::error FLW 981 "no scan twin for $master_name"
      }
      # The database keeps the brackets of a register's name escaped, as the netlist reader left them
      # in the start database, so that DEF, netlist and parasitics name the new register alike.
      set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
      set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}] $name]
      set eco_clock($name) $clock
    }
    connect {
      lassign $words - name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error FLW 982 "cannot connect $name/$pin to $net_name"
      }
      [$inst findITerm $pin] connect $net
      lappend touched $net_name
    }
    reconnect {
      lassign $words - name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      lappend released_nets [$iterm getNet]
      lappend touched [[$iterm getNet] getName] $net_name
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
    }
    remove {
      set inst [$block findInst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend released_nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    default {
      utl::error FLW 983 "unknown ECO step: $line"
    }
  }
  dict incr counts $kind
}
close $steps

# Nets of the removed gates that now connect nothing go with their wires. The others lost a pin and
# are routed again.
set dropped_nets 0
foreach net [lsort -unique $released_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped_nets
  } else {
    lappend touched [$net getName]
  }
}
set touched [lmap name [lsort -unique $touched] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
note_touched $touched

# SCAN ENABLE AND CLOCK REFERENCE
# The scan enable of a new flop and its clock join nets of the tree later, once the flop has its place.
# The gate that clocks each flop is kept as a property for those steps.
foreach name [array names eco_clock] {
  set property [odb::dbStringProperty_create [$block findInst $name] eco_clock $eco_clock($name)]
}

utl::info FLW 984 "ECO steps: [dict get $counts net] nets, [dict get $counts cell] cells, [dict get $counts flop] flops,\
  [dict get $counts connect] connections, [dict get $counts reconnect] inputs taken over,\
  [dict get $counts remove] gates removed, $dropped_nets nets dropped"
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
