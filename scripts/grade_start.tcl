# INPUTS
proc setting {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    puts stderr "ERROR: $variable is not set"
    exit 1
  }
  return $::env($variable)
}
setting SIGNOFF_MODE
set delay [setting GRADE_DELAY]
if {$delay ni {max min}} {
  puts stderr "ERROR: GRADE_DELAY is max or min, not $delay"
  exit 1
}
set limit [setting GRADE_LIMIT]
set out [setting GRADE_OUT]

foreach library [setting GRADE_LIBS] {
  read_liberty $library
}
read_verilog [setting GRADE_NETLIST]
link_design frs

# MACROS IN THE MEAN CLOCK ARRIVAL
# As in scripts/eco_paths.tcl: /opt/signoff/sdc.tcl leaves the macros' clock pins out of the mean clock arrival
# by asking the layout database for its block masters; this session has none, so it names the Liberty memory
# cells as the block masters, and picks the reference register that sign-off picks.
if {[info commands ::ord::get_db] eq ""} {
  namespace eval ::paths_db {
    proc database {method} {
      switch -- $method {
        getLibs { return [list ::paths_db::database] }
        getMasters {
          return [lmap cell [get_lib_cells -quiet */*] {
            if {![get_property $cell is_memory]} continue
            set name [get_name $cell]
            interp alias {} ::paths_db::master:$name {} ::paths_db::master $name
            set _ ::paths_db::master:$name
          }]
        }
        default { error "paths_db: no method $method" }
      }
    }
    proc master {name method} {
      switch -- $method { isBlock { return 1 } getName { return $name } default { error "paths_db: no method $method" } }
    }
  }
  namespace eval ::ord { proc get_db {} { return ::paths_db::database } }
}

# CONSTRAINTS AND PARASITICS, IN SIGN-OFF'S ORDER
# Parasitics before the SDC, so that the port budgets' reference register is chosen on the tree with its wires;
# the SDC; propagated clocks, on-chip variation, recovery, removal and gating checks; the parasitics again, so
# that the loads the SDC set are timed on the nets' new reduced models.
set ::clock_tree_built 1
set spef [setting GRADE_SPEF]
read_spef $spef
read_sdc [setting GRADE_SDC]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# ENDS UNDER THE LIMIT
# One row an end, with its worst path: slack, check, end and start, clocks, and the instances of the data path
# (instance:cell, the start register or input port's buffer up to the end register), clock network excluded.
proc ps {time} { format %.3f [sta::time_sta_ui $time] }
proc name {object} { if {$object ni {NULL {}}} { get_full_name $object } }
set table [open $out w]
puts $table [join {kind slack_ps role end start start_clock end_clock cells} \t]
foreach clock [all_clocks] {
  puts $table [join [list clock [ps [$clock period]] [get_name $clock] {} {} {} {} {}] \t]
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock
  set pin $::clock_arrival::chosen($name)
  puts $table [join [list reference {} {} [name $pin] {} $clock {} {}] \t]
}
puts $table [join [list worst [ps [sta::worst_slack_cmd $delay]] $delay {} {} {} {} {}] \t]
set ends [sta::find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
  -slack_max $limit]
set count 0
foreach end $ends {
  set cells {}
  set seen {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set instance [$pin instance]
    set label [get_full_name $instance]
    if {[dict exists $seen $label]} continue
    dict set seen $label 1
    lappend cells $label:[get_property $instance ref_name]
  }
  set start [get_property $end startpoint]
  puts $table [join [list end [ps [$end slack]] [$end check_role] [name [$end pin]] [name $start] \
    [name [get_property $end startpoint_clock]] [name [get_property $end endpoint_clock]] [join $cells " "]] \t]
  incr count
}
close $table
puts "grade_start: $count ends under $limit ps ($delay), worst [ps [sta::worst_slack_cmd $delay]] ps, table $out"
