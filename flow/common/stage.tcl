# Saving and reporting a stage

# Cells added since the grid was built (scan flops, spares, buffers) get their supply pins
# joined before each save.
proc save_stage {folder name} {
  global_connect
  file mkdir $folder
  write_db [file join $folder $name.odb]
  write_def [file join $folder $name.def]
}

# wires is placement (estimated, with a trial route for congestion) or extracted (parasitics
# already read by the caller); extra holds more key and value pairs for the summary.
proc report_stage {folder name {wires placement} {extra {}}} {
  set report [file join $folder $name.rpt]
  set summary [file join $folder $name.summary]
  if {$wires eq "placement"} {
    estimate_parasitics -placement
  }

  file delete $report
  foreach command {
    report_design_area
    {report_cell_usage}
    {report_tns}
    {report_wns}
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -group_path_count 3 -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $report -append $command
  }

  # Congestion from a trial route of a copy, which leaves the design as it is
  set crowded -1
  if {$wires eq "placement"} {
    tee -variable routability [list check_routability -allow_congestion \
      -report_file [file join $folder $name.congestion.rpt]]
    regexp {([0-9.]+)% of the die asks for over 100%} $routability -> crowded
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] * 1e-6}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  set vt_count [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
    }
  }

  set channel [open $summary w]
  puts $channel "stage $name"
  puts $channel [format "cells %d" $cells]
  puts $channel [format "registers %d" $flops]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "core_area_um2 %.1f" $core_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "slvt_pct %.1f" [expr {100.0 * [dict get $vt_count SL] / max($cells, 1)}]]
  if {$wires eq "placement"} {
    puts $channel [format "crowded_pct %.1f" $crowded]
  }
  puts $channel [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  puts $channel [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $channel [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  dict for {key value} $extra {
    puts $channel "$key $value"
  }
  close $channel
  puts [exec cat $summary]
}

# Rising clock arrival at the register clock pins of one scene (the only one if none is named),
# midway between early and late, in ps: least, most and mean over the flops (clock gates left
# out), and least and most over the macros
proc clock_arrival_figures {{scene ""}} {
  set scope [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set flops {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    with_output_to_variable text [list report_arrival {*}$scope -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {[$master isBlock]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  set low [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set figures [dict create]
  dict set figures clock_latency_min_ps [format %.1f $low]
  dict set figures clock_latency_max_ps [format %.1f $high]
  dict set figures clock_latency_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
  dict set figures clock_skew_ps [format %.1f [expr {$high - $low}]]
  if {[llength $macros] > 0} {
    dict set figures sram_clock_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$macros]]
    dict set figures sram_clock_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$macros]]
  }
  return $figures
}

# Worst setup and hold slack of each scene, in ns, where a session times more than one
proc corner_slacks {} {
  set figures [dict create]
  set names [lmap scene [sta::scenes] {$scene name}]
  if {[llength $names] < 2} {
    return $figures
  }
  foreach name $names {
    foreach {delay key} {max wns min hold} {
      with_output_to_variable text [list report_checks -path_delay $delay -scenes $name -format slack_only]
      set slacks {}
      foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+(-?[0-9.]+)$} [string trim $line] -> slack]} {
          lappend slacks $slack
        }
      }
      dict set figures ${key}_${name}_ns [format %.4f [expr {[tcl::mathfunc::min {*}$slacks] / 1000.0}]]
    }
  }
  return $figures
}

# Slew, load and fanout repair with the scan enable and test mode free
# The constraints hold them by case analysis, which hides the slew of their buffer trees, so
# they are free while the design is repaired and held again after. The arguments go to
# repair_design.
proc repair_design_scan_free {args} {
  global case_ports sdc
  unset_case_analysis [get_ports $case_ports]
  repair_design {*}$args
  uplevel #0 [list read_sdc $sdc]
}
