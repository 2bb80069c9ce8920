# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 alternate VDD and VSS at a pitch well under the 20 um bump pad, so that
# every bump lands on several straps of its own net. They are the block's supply pins.
set top_pitch 6.4
set top_width 1.6
set top_offset 1.0
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {10.8 / 2 - 0.544}] -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset $top_offset

# The default via arrays between M6 and M7 and between M8 and M9 break the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps cross the M4 supply pins of every SRAM and meet the core's M6 above them.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x64} -voltage_domains CORE \
  -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# BUMP FEEDS
# Bumps sit at 50 um over the block, VDD and VSS in a checkerboard, centred on the die.
# Each bump feeds its net where its own M9 straps cross its own M8 straps under the
# 20 um pad. Strap centres lie at the stripe offset plus whole pitches from the core edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch 50.0
set pad_half 10.0
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

proc strap_centres {from to offset pitch half_width} {
  set centres {}
  for {set centre [expr {$from + $offset}]} {$centre + $half_width <= $to} {set centre [expr {$centre + $pitch}]} {
    lappend centres $centre
  }
  return $centres
}

set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set half_width [expr {$top_width / 2.0}]
foreach net {VDD VSS} shift [list $top_offset [expr {$top_offset + $top_pitch / 2.0}]] {
  set verticals($net) [strap_centres $core_llx $core_urx $shift $top_pitch $half_width]
  set horizontals($net) [strap_centres $core_lly $core_ury $shift $top_pitch $half_width]
  set feeds($net) {}
}

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$first_x + $column * $bump_pitch}]
    set bump_y [expr {$first_y + $row * $bump_pitch}]
    foreach x $verticals($net) {
      if {abs($x - $bump_x) > $pad_half} {
        continue
      }
      foreach y $horizontals($net) {
        if {abs($y - $bump_y) <= $pad_half} {
          lappend feeds($net) [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
}

set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $sources {[power.sources]}
foreach net {VDD VSS} {
  puts $sources "$net = \[\n  [join $feeds($net) ",\n  "]\n\]"
}
close $sources
utl::info FLW 940 "bumps $columns x $rows, feed points VDD [llength $feeds(VDD)] VSS [llength $feeds(VSS)]"
