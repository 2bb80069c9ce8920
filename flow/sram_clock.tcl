# Earliest clock arrival in ps, at the fast corner, of the registers that start the shortest
# paths into an SRAM's inputs. Ports are left out, since their budgets count from the mean arrival.
proc sram_launch {name} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set launch ""
  foreach path [find_timing_paths -to $inputs -path_delay min -corner fast \
                  -group_path_count [llength $inputs] -endpoint_path_count 1] {
    set start [$path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    set arrival [get_property $clock_pin arrival_min_rise]
    if {$launch eq "" || $arrival < $launch} {
      set launch $arrival
    }
  }
  return $launch
}

proc sram_clock_lead {name} {
  return [expr {[sram_launch $name] - [get_property [get_pins $name/clk] arrival_min_rise]}]
}

proc sram_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
