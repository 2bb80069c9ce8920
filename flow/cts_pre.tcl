# FLAVOURS
# SLVT waits for the second pass of the setup repair in flow/cts_post.tcl.
set_dont_use $::env(SLVT_CELLS)

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, so it is
# estimated with M5 values instead.
set_wire_rc -clock -layer M5

# HIERARCHY GATES
# The block, unit, die-queue and bank gates drive whole trees or an SRAM, but the flow bars every
# ICG from sizing, and synthesis left them at ICGx1. They are set to ICGx4 before the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *.u_icg [$inst getName]]} {
    $inst swapMaster $gate_master
  }
}

# SRAM CLOCK PINS
# The SRAMs are taken off the clock while the tree is built, so that it is balanced on the
# registers alone. The tree stage hangs them back on ahead of their input registers.
# A bank gate that clocks only its SRAM is first moved beside the SRAM's clock pin, because the
# placer leaves it by its enable flop, over 200 um away for some banks. It is made SLVT like
# the rest of the SRAM's clock feed.
set ::sram_clock_drivers {}
set bank_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lappend ::sram_clock_drivers [$inst getName] [$driver getName] [[$iterm getMTerm] getName]
    }
  }
  if {[llength [$clock_net getITerms]] == 2} {
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set width [[$driver getMaster] getWidth]
    set gap [expr {round(2.5 * $dbu)}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set gate_x [expr {[$box xMin] - $gap - $width}]
    } else {
      set gate_x [expr {[$box xMax] + $gap}]
    }
    $driver setLocation $gate_x [expr {$pin_y - round(2.0 * $dbu)}]
    $driver setPlacementStatus PLACED
    $driver swapMaster $bank_gate_master
  }
  $clock_pin disconnect
}
utl::info FLW 955 "[expr {[llength $::sram_clock_drivers] / 3}] SRAM clock pins taken off the clock for the tree"
