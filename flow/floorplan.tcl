# MACRO QUERIES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]

set banks {}
set stores {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend banks [$inst getName] }
    fakeram_256x64   { lappend stores [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
set stores [lsort -dictionary $stores]
if {[llength $banks] != 8 || [llength $stores] < 2} {
  utl::error FLW 920 "expected 8 banks and at least 2 stores, found [llength $banks] and [llength $stores]"
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower-left corners are kept on the site and row grid of the core.
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc add_blockage {llx lly urx ury} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  return [odb::dbBlockage_create $block \
    [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]]
}

# BANK ROW
# Banks stand in pairs from the east end, flush with the north edge. The west bank of a
# pair is mirrored so that both pin edges face the channel between them. Pairs abut
# back to back. Every bank is also flipped upside down, because its clock pin lies at the
# top of its pin edge and its clock feed comes up from the logic south of the corridor.
set channel_width 13.5
lassign [master_size [lindex $banks 0]] bank_width bank_height
set row_y [snap_down [expr {$core_ury - $bank_height}] $core_lly $row_height]
set pair_east $core_urx
foreach {east_bank west_bank} $banks {
  set east_x [snap_down [expr {$pair_east - $bank_width}] $core_llx $site_width]
  set west_x [snap_down [expr {$east_x - $channel_width - $bank_width}] $core_llx $site_width]
  place_macro -macro_name $east_bank -location [list $east_x $row_y] -orientation MX -exact
  place_macro -macro_name $west_bank -location [list $west_x $row_y] -orientation R180 -exact

  # The placer keeps out of the channel, and buffers and repair may still use it.
  set channel [add_blockage [expr {$west_x + $bank_width}] $row_y $east_x $core_ury]
  $channel setSoft
  set pair_east $west_x
}
set row_west $pair_east

# BUS CORRIDOR
# The read and write buses run along the south side of the row on M4 and M6, and a soft
# blockage keeps the placer out of their corridor. It is not a partial blockage, because
# fixed taps under one fail the placement check, and at this density the placer left a
# partial one empty all the same.
set corridor_height 15.0
set corridor_top [expr {$row_y - $halo_y}]
set corridor [add_blockage $row_west [expr {$corridor_top - $corridor_height}] $core_urx $corridor_top]
$corridor setSoft

# NORTH-WEST STORES
# The hint table and payload store stack against the west edge, mirrored so that their
# pins face the die queues to the east.
set store_y $core_ury
foreach store $stores {
  lassign [master_size $store] store_width store_height
  set store_y [snap_down [expr {$store_y - $store_height}] $core_lly $row_height]
  place_macro -macro_name $store -location [list $core_llx $store_y] -orientation MY -exact
}

foreach name [concat $banks $stores] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Pin tracks and abutment move the macros by a few nanometres, so they come before the rows are cut.
source [file join [file dirname [info script]] macro_tracks.tcl]

# TAPS
# Rows are cut back by the halo round every macro, so the halo is free of cells.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
