# Scan replacement and stitching on the database

# Scan twin of a plain flop of the kit, or "" for a cell without one
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    return "SDF${edge}x${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Nets of a clock's ungated tree: the root net and every net reached from it through buffers alone
proc ungated_clock_nets {root} {
  set tree {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $tree
}

# Cell area that the swap adds, for sizing the floorplan before it is done
proc scan_area_added {} {
  set db [ord::get_db]
  set added 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set twin_master [$db findMaster $twin]
      set added [expr {$added + ([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] * 1e-6}]
    }
  }
  return $added
}

# The kit's scan flops have more pins than the plain ones, so each flop is made anew under
# its own name with its nets, and its test enable goes to scan_en. Scan inputs stay open
# until the chains are stitched by location.
proc scan_swap {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $scan_enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$dont_touch} {
      $scan_flop setDoNotTouch 1
    }
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  }
  puts "scan: $swapped flops replaced by scan flops"
  return $swapped
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x[0-9]_ASAP7} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Scan flops of one clock, from the timing graph; clock gates and buffers are followed
proc scan_flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Chains that start and end on one edge: vertical strips of equal count, each walked from
# the north down its west half and back up its east half
proc scan_order_loops {flops chains} {
  set by_x [lsort -real -index 1 [lmap inst $flops {list $inst {*}[inst_centre $inst]}]]
  set count [llength $by_x]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set up [lsort -real -index 2 [lrange $strip $middle end]]
    lappend ordered [lmap entry [concat $down $up] {lindex $entry 0}]
  }
  return $ordered
}

# Chains that run from east to west: horizontal bands of equal count, each walked in columns
# of the given width from the east, alternately up and down
proc scan_order_sweeps {flops chains column_width} {
  set by_y [lsort -real -index 2 [lmap inst $flops {list $inst {*}[inst_centre $inst]}]]
  set count [llength $by_y]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $by_y [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set keyed {}
    foreach entry $band {
      lassign $entry inst x y
      set column [expr {-int(floor($x / $column_width))}]
      lappend keyed [list $inst $column [expr {$column % 2 == 0 ? $y : -$y}]]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend ordered [lmap entry $keyed {lindex $entry 0}]
  }
  return $ordered
}

# A chain must not end on the first stage of a synchronizer, because its output would then
# reach a port straight from an asynchronous capture.
proc scan_avoid_sync_end {chain pattern} {
  set length [llength $chain]
  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $pattern [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0 || $index == $length - 1} {
    return $chain
  }
  set tail_flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $tail_flop]]
}

# Stitches one chain: head_net feeds the first scan input, and the last flop drives the
# scan output port through a buffer, which replaces whatever drove the port before.
proc scan_stitch {chain head_net scan_out_port buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set previous $head_net
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $qn connect $previous
    }
  }

  set out_net [port_net $scan_out_port]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[regexp {^TIE(LO|HI)x} [[$driver getMaster] getName]]} {
        set used 0
        foreach pin [$driver getITerms] {
          if {[$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_[regsub -all {[\[\]]} $scan_out_port _]"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $chain end]
  lassign [inst_centre $last] x y
  $buffer setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $buffer setPlacementStatus PLACED
  return [llength $chain]
}
