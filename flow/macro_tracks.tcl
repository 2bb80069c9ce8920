# MACRO PINS ON TRACKS
# The router reaches a macro pin only along a track of its layer, and the SRAM pins on M4 stand
# 12 nm off the M4 tracks when the macro sits on the row grid. Each macro is moved down onto the
# nearest track below, so that it stays flush with the core edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set box [$iterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set track [lindex $tracks [lsearch -integer -sorted -bisect $tracks $centre]]
  set shift [expr {$centre - $track}]
  if {$shift == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation [$inst getOrient] -exact \
    -location [list [expr {$x / double($dbu)}] [expr {($y - $shift) / double($dbu)}]]
  $inst setPlacementStatus FIRM
  utl::info FLW 970 "[$inst getName] moved down [expr {$shift / double($dbu)}] um onto the [$layer getName] tracks"
}

# ABUTTING MACROS
# Bank pairs stand back to back, but the site grid leaves 14 nm between them, and their
# obstructions on M1 to M4 reach the edges, which breaks the spacing rules. The western macro of
# such a couple is moved east to close the gap. Gaps under 0.1 um count.
set closing 100
foreach east [$block getInsts] {
  if {![[$east getMaster] isBlock]} {
    continue
  }
  set east_box [$east getBBox]
  foreach west [$block getInsts] {
    if {$west eq $east || ![[$west getMaster] isBlock]} {
      continue
    }
    set west_box [$west getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    set apart_y [expr {[$west_box yMax] <= [$east_box yMin] || [$east_box yMax] <= [$west_box yMin]}]
    if {$gap > 0 && $gap < $closing && !$apart_y} {
      lassign [$west getLocation] x y
      $west setPlacementStatus PLACED
      place_macro -macro_name [$west getName] -orientation [$west getOrient] -exact \
        -location [list [expr {($x + $gap) / double($dbu)}] [expr {$y / double($dbu)}]]
      $west setPlacementStatus FIRM
      utl::info FLW 971 "[$west getName] moved east [expr {$gap / double($dbu)}] um to abut [$east getName]"
    }
  }
}
