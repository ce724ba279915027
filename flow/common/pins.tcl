# Pin rows along one edge of the die

# Bits of a port group in ascending order, as the names of their pins
proc port_bits {pattern} {
  set ports [get_ports $pattern]
  set keyed {}
  foreach port $ports {
    set name [get_full_name $port]
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend keyed [list $name $bit]
  }
  return [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}

# Places the pins in list order, evenly from start to end (um along the edge, west to east
# or south to north), at the die's edge on the given layer
proc place_pin_row {pins edge layer start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $step}]
    switch $edge {
      bottom { set location [list $along [expr {[$die yMin] / 1000.0}]] }
      top { set location [list $along [expr {[$die yMax] / 1000.0}]] }
      left { set location [list [expr {[$die xMin] / 1000.0}] $along] }
      right { set location [list [expr {[$die xMax] / 1000.0}] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# A buffer behind each input port whose net reaches more than one cell or a cell that is
# neither a buffer nor an inverter, placed at the pin and kept through later repairs; the
# clock ports named are left to the tree. Returns the count.
proc buffer_input_ports {buffer_master clock_ports} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|INV)x} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set safe [regsub -all {[\[\]]} $name _]
    set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name port_buffer_$safe -net_name port_$safe]
    set_dont_touch $buffer
    incr count
  }
  return $count
}
