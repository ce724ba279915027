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
