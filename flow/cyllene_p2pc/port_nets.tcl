# Buffers that the flow places itself: on the nets from a south pin into a slice, and along the
# paths of the clock trunk and the reset tree

# A top pin and its slice pin stand a few microns apart, with only the band of port-buffer rows
# between them. Each such net gets one buffer in that band as its port buffer, which repair
# keeps, and buffers that synthesis put there are taken out. Hold buffers that repair adds
# behind the port buffer also stand in the band. Ports elsewhere, such as the scan inputs on
# the west edge, get their buffers from buffer_ports.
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

proc direct_port_nets {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set band_y [expr {[$core yMin] + [$master getHeight]}]
  set reach 8.0
  set kept 0
  set added 0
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
    if {$slice_pin eq "" || [pin_gap $bterm $slice_pin] > $reach} {
      continue
    }
    incr kept
    if {[llength $buffers] > 0 && [string match port_buffer_* [[lindex $buffers 0] getName]]} {
      continue
    }
    $slice_pin disconnect
    foreach inst $buffers {
      odb::dbInst_destroy $inst
    }
    foreach inner $inner_nets {
      odb::dbNet_destroy $inner
    }
    incr removed [llength $buffers]

    set name [regsub -all {[\[\]]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_$name]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $port_net
    }
    $slice_pin connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}] $band_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    incr added
  }
  puts "ports: $kept nets from a pin to a slice with a buffer in the band, $added buffers added, $removed other buffers taken off"
}

# Buffer centred on x, y (um), driving a new net named after it; returns that net. The flags
# -clock (a clock net) and -dont_touch (kept from repair) apply to the buffer.
proc add_placed_buffer {master name input_net x y args} {
  foreach flag $args {
    if {$flag ni {-clock -dont_touch}} {
      error "add_placed_buffer: no flag $flag"
    }
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  if {"-clock" in $args} {
    $output_net setSigType CLOCK
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {int($x * 1000 - [[$inst getMaster] getWidth] / 2)}] \
    [expr {int($y * 1000 - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  if {"-dont_touch" in $args} {
    $inst setDoNotTouch 1
  }
  return $output_net
}

# Buffers at most step microns apart along a path of points; returns x, y and output net of
# each. The pieces are counted over the whole path, with the last buffer at its end, so that
# no buffer stands at a corner just for the corner. With -corners the first buffer stands at
# the first point and each segment is cut on its own, which puts a buffer at every corner.
# Other flags go to add_placed_buffer.
proc add_buffer_path {master name input_net points step args} {
  set flags [lsearch -all -inline -not -exact $args -corners]
  set net $input_net
  set taps {}
  if {"-corners" in $args} {
    lassign [lindex $points 0] x y
    set net [add_placed_buffer $master ${name}_0 $net $x $y {*}$flags]
    lappend taps [list $x $y $net]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set pieces [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step))}]
      for {set piece 1} {$piece <= $pieces} {incr piece} {
        set share [expr {double($piece) / $pieces}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        set net [add_placed_buffer $master ${name}_[llength $taps] $net $x $y {*}$flags]
        lappend taps [list $x $y $net]
      }
    }
    return $taps
  }

  set lengths {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    lappend lengths [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set total [tcl::mathop::+ {*}$lengths]
  set pieces [expr {max(1, int(ceil($total / $step)))}]
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set along [expr {$total * $piece / $pieces}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] length $lengths {
      if {$along <= $length + 1e-6 || $to eq [lindex $points end]} {
        break
      }
      set along [expr {$along - $length}]
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set share [expr {$length > 0 ? min(1.0, $along / $length) : 1.0}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    set net [add_placed_buffer $master ${name}_[llength $taps] $net $x $y {*}$flags]
    lappend taps [list $x $y $net]
  }
  return $taps
}
