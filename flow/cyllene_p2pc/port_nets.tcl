# Nets from a south pin straight into the slice above it

# A top pin and its slice pin stand a few microns apart with no cell row between them, so a
# buffer on that net can only stand far away in the walker column, and its wire then runs
# along the die's edge under the slices. Such buffers are taken out, and the nets are kept
# from repair. Ports elsewhere, such as the scan inputs on the west edge, keep their buffers.
proc is_plain_buffer {inst} {
  return [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]
}

proc other_buffer_net {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Distance in um between a port's pin and a block pin, by their boxes' centres
proc pin_gap {bterm iterm} {
  set port [$bterm getBBox]
  set pin [$iterm getBBox]
  return [expr {(abs(([$port xMin] + [$port xMax]) - ([$pin xMin] + [$pin xMax])) \
    + abs(([$port yMin] + [$port yMax]) - ([$pin yMin] + [$pin yMax]))) / 2000.0}]
}

proc direct_port_nets {} {
  set block [ord::get_db_block]
  set kept 0
  set removed 0
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net $port_net
    set buffers {}
    set inner_nets {}
    set slice_pin ""
    set previous ""
    while {1} {
      set iterms [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $previous ? [continue] : $iterm}}]
      if {[llength $iterms] != 1 || [llength [$net getBTerms]] > ($net eq $port_net)} {
        break
      }
      set iterm [lindex $iterms 0]
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "p2pc_slice"} {
        set slice_pin $iterm
        break
      }
      if {![is_plain_buffer $inst]} {
        break
      }
      lappend buffers $inst
      set previous $inst
      set net [other_buffer_net $inst $net]
      if {$net eq "NULL"} {
        break
      }
      lappend inner_nets $net
    }
    if {$slice_pin eq "" || [pin_gap $bterm $slice_pin] > 5.0} {
      continue
    }
    if {[llength $buffers] > 0} {
      $slice_pin disconnect
      foreach inst $buffers {
        odb::dbInst_destroy $inst
      }
      foreach inner $inner_nets {
        odb::dbNet_destroy $inner
      }
      $slice_pin connect $port_net
      incr removed [llength $buffers]
    }
    $port_net setDoNotTouch 1
    incr kept
  }
  puts "ports: $kept nets straight from a pin to a slice, $removed buffers taken off them"
}
