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

# SIGN-OFF'S ORDER
# Liberty memory cells as the macros of the mean clock arrival, and parasitics, SDC and checks in the order
# that sign-off reads them, so that the port budgets count from sign-off's reference registers.
source [file join [file dirname [info script]] signoff_order.tcl]
read_as_signoff [setting GRADE_SPEF] [setting GRADE_SDC]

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
