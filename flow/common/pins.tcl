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

# Every signal port must meet a buffer or an inverter and nothing else: an input that reaches
# more than one cell or another kind of cell gets a buffer at its pin, and an output driven by
# another cell, or whose net has loads inside, gets one in front of it. The buffers, and the
# single buffers and inverters that ports already meet, are kept through later repairs. The clock
# ports named are left to the tree. Returns the count of new buffers.
proc buffer_ports {buffer_master clock_ports} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set iterms [$net getITerms]
    set single [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
    if {$single ne "" && [regexp {^(BUF|INV)x} [[$single getMaster] getName]]} {
      $single setDoNotTouch 1
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set safe [regsub -all {[\[\]]} $name _]
    if {$direction eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_buffer_$safe -net_name port_$safe]
    } else {
      set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_ports $name] \
        -location [list $x $y] -buffer_name port_buffer_$safe -net_name port_$safe]
    }
    set_dont_touch $buffer
    incr count
  }
  return $count
}
