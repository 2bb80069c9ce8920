# CLOCK TREE LEAKAGE
# The leakage at SS of every buffer, inverter and clock gate that drives a clock net after the tree stage, by
# flavour, to price the tree's cells (summed by scripts/tree_leakage.py).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set tree {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend tree [$iterm getInst]
    }
  }
}

set tree [lsort -unique $tree]
puts "tree cells: [llength $tree]"
foreach inst $tree {
  puts "TREE [$inst getName] [[$inst getMaster] getName]"
}
report_power -corner slow -instances [get_cells [lmap inst $tree {$inst getName}]]
