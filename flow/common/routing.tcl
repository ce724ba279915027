# Counts of a routed design for the stage summaries

# Signal and clock nets with two or more pins and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Violations in the router's report, one "violation type" line each
proc router_violations {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Tracks over the adjusted capacity of the gcell edges, from a captured log of the global route.
# The route itself stops on overflow of the real capacity, so a finished route has none of that;
# over the adjusted capacity it only eats into what the adjustment keeps back for detailed routing.
proc adjusted_overflow {log} {
  set tracks 0
  regexp {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $log -> tracks
  return $tracks
}

# Route nets again after a change
# The nets lose their wires, the incremental global route that the caller started before the
# change is closed, and the detailed route connects them anew. Returns the router's violations.
proc route_nets_again {nets drc_report args} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report {*}$args
  return [router_violations $drc_report]
}
