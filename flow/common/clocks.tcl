# SRAM clock gates

# The clock gate that drives a macro's clock pin
proc macro_clock_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  error "clock: no clock gate drives [$macro getName]"
}

# Clock gates of the SRAMs of the given masters, each with the SRAM's clock pin
proc sram_clock_gates {masters} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend gates [list [macro_clock_gate $inst] [$inst findITerm clk]]
    }
  }
  return $gates
}

# A gate takes the given master, stands beside the macro's clock pin on the side facing the core's
# middle, and its output net counts as a clock
proc place_sram_clock_gate {gate pin master} {
  set block [ord::get_db_block]
  $gate swapMaster [[ord::get_db] findMaster $master]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set core [$block getCoreArea]
  set width [expr {[[$gate getMaster] getWidth] / 1000.0}]
  set side [expr {$x < ([$core xMin] + [$core xMax]) / 2000.0 ? 1.0 : -1.0 - $width}]
  $gate setLocation [expr {int(($x + $side) * 1000)}] [expr {int(($y - 0.135) * 1000)}]
  $gate setPlacementStatus PLACED
}
