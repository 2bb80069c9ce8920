# One line per cell of the database VT_CENSUS_DB: name, master, output nets, input nets.
read_db $::env(VT_CENSUS_DB)
set out [open $::env(VT_CENSUS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$net getName]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$net getName]
    }
  }
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[join $outputs " "]\t[join $inputs " "]"
}
close $out
