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
