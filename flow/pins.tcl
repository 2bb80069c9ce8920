# PIN ORDER
# The south edge runs west to east, the west edge south to north, each in the order of
# this table. Bits of a bus follow their index.
set pin_table {
  {flash_completions  south {flash_cpl_valid flash_cpl_die* flash_cpl_status* flash_cpl_mask* flash_cpl_credit}}
  {flash_commands     south {flash_cmd_valid flash_cmd_op* flash_cmd_die* flash_cmd_page* flash_cmd_mask* flash_cmd_credit*}}
  {prefetch_hints     south {hint_valid hint_data* hint_ready}}
  {host_requests      south {host_req_valid host_req_addr* host_req_tag* host_req_ready}}
  {host_responses     south {host_rsp_valid host_rsp_tag* host_rsp_data* host_rsp_last host_rsp_status* host_rsp_ready}}
  {decoder_fill       south {fill_tvalid fill_tdata* fill_tlast fill_tid* fill_tuser* fill_tready}}
  {scan               west  {scan_en scan_in* scan_out*}}
  {clocks_resets      west  {core_clk core_rst_n ring_clk ring_rst_n}}
  {register_ring      west  {ring_in_valid ring_in_data* ring_out_valid ring_out_data*}}
}

set edge_pins [dict create south {} west {}]
foreach row $pin_table {
  lassign $row interface edge patterns
  foreach pattern $patterns {
    set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {[llength $names] == 0} {
      utl::error FLW 910 "$interface: no port matches $pattern"
    }
    dict lappend edge_pins $edge {*}$names
  }
}

set ordered [concat [dict get $edge_pins south] [dict get $edge_pins west]]
set all_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {[lsort $ordered] ne $all_ports} {
  utl::error FLW 911 "the pin table and the port list differ"
}

# EDGE SPANS
# West pins stay below the column of 256x64 macros in the north-west corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set corner_gap 5.0

set column_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu)}]
  }
}

set south_from [expr {[$core xMin] / double($dbu) + $corner_gap}]
set south_to   [expr {[$core xMax] / double($dbu) - $corner_gap}]
set west_from  [expr {[$core yMin] / double($dbu) + $corner_gap}]
set west_to    [expr {[$core yMax] / double($dbu) - $column_height - $::env(MACRO_ROWS_HALO_Y) - $corner_gap}]

# PLACEMENT
# Pins are spread evenly over each span at a whole number of tracks.
set tech [ord::get_db_tech]
foreach {edge layer from to} [list \
    south M5 $south_from $south_to \
    west  M4 $west_from  $west_to] {
  set names [dict get $edge_pins $edge]
  set track [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
  set pitch [expr {floor(($to - $from) / ([llength $names] - 1) / $track) * $track}]
  set start [expr {($from + $to - $pitch * ([llength $names] - 1)) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    if {$edge eq "south"} {
      set location [list $along [expr {[$die yMin] / double($dbu)}]]
    } else {
      set location [list [expr {[$die xMin] / double($dbu)}] $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  utl::info FLW 912 "[llength $names] pins on the $edge edge at [format %.3f $pitch] um"
}
