# Supply feed points of the bump array, as the sign-off configuration's power sources

# Bumps along a die edge of the given length
proc bump_count {span pitch edge} {
  return [expr {int(ceil(($span - 2.0 * $edge) / double($pitch) - 1e-9)) + 1}]
}

# The array is centred on the die, VDD and VSS alternating in both directions. Each bump
# feeds its net's M9 strap under its pad at three points along the strap, at the centre and
# feed_share of the pad's width above and below, because a pad contacts the strap over its
# whole width.
proc bump_sources {file pitch edge pad feed_share} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set columns [bump_count [expr {[$die dx] / 1000.0}] $pitch $edge]
  set rows [bump_count [expr {[$die dy] / 1000.0}] $pitch $edge]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2000.0}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2000.0}]
  set first_x [expr {$centre_x - ($columns - 1) * $pitch / 2.0}]
  set first_y [expr {$centre_y - ($rows - 1) * $pitch / 2.0}]

  foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        lappend straps($net_name) [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
          [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      }
    }
  }

  set points(VDD) {}
  set points(VSS) {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
      set x [expr {$first_x + $column * $pitch}]
      set y [expr {$first_y + $row * $pitch}]
      set strap ""
      foreach box $straps($net_name) {
        lassign $box x0 y0 x1 y1
        set middle [expr {($x0 + $x1) / 2.0}]
        if {abs($middle - $x) <= $pad / 2.0 && $y0 <= $y - $pad / 2.0 && $y1 >= $y + $pad / 2.0} {
          set strap $middle
          break
        }
      }
      if {$strap eq ""} {
        error "bump $column, $row ($net_name at $x, $y) has no M9 strap of its net under its pad"
      }
      foreach offset [list [expr {-$pad * $feed_share}] 0.0 [expr {$pad * $feed_share}]] {
        lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
  }

  set channel [open $file w]
  puts $channel "# Supply feed points, written by the top's route step: $columns x $rows bumps at a $pitch um pitch,"
  puts $channel "# three points each. The sign-off configuration includes this file."
  foreach net_name {VDD VSS} {
    puts $channel "power.sources.$net_name = \[[join $points($net_name) {, }]\]"
  }
  close $channel
  puts "bumps: [expr {[llength $points(VDD)] / 3}] VDD and [expr {[llength $points(VSS)] / 3}] VSS bumps written to $file"
}
