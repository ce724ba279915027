# Flat timing of the top with the four slices' netlists and parasitics inside, at one corner
# and in one mode; the worst setup and hold across the slice boundaries go to REPORT

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# kit and SRAM views
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set srams {fakeram7_64x256 fakeram7_2048x39 fakeram7_256x256}
foreach sram $srams {
  read_lef [file join $platform lef $sram.lef]
}
foreach vt {RVT LVT SLVT} {
  foreach library [lsort [glob [file join $platform lib NLDM asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]] {
    read_liberty $library
  }
}
# The SRAMs have one timing view, which serves both corners.
foreach sram $srams {
  read_liberty [file join $platform lib NLDM $sram.lib]
}

# netlists, the slice's module defined by its own netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)
set slices [get_cells * -filter "ref_name =~ p2pc_slice*"]
if {[llength $slices] != 4} {
  error "[llength $slices] slice instances, 4 expected"
}

# A routed database has its clock tree, and the port budgets count from its mean arrival.
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# boundary pins of the slices, the clock pins left out
set into {}
set out_of {}
foreach slice $slices {
  set name [get_full_name $slice]
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$name/clk"} {
      lappend into $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend out_of $pin
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "corner $corner mode $mode clocks [expr {$::env(PROPAGATED) ? {propagated} : {ideal}}]"
puts $report "note: the SRAMs have one typical timing view, so paths through them are estimates"
set faults 0

# Nets without a load (spare outputs) and the constant nets of tie cells carry no parasitics;
# any other unannotated driver means that a SPEF does not fit its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts $report "FAIL: unannotated driver $name not found"
    incr faults
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set tie [expr {[get_property $pin is_port] ? 0 : [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]}]
  if {!$tie && $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    if {$loaded <= 5} {
      puts $report "FAIL: driver $name has loads but no parasitics"
    }
  } else {
    incr unloaded
  }
}
puts $report "parasitics: $loaded unannotated drivers with loads, $unloaded ties or without loads"
if {$loaded > 0} {
  incr faults
}

# worst path through each list of pins in turn
proc worst {kind args} {
  set throughs {}
  foreach pins $args {
    lappend throughs -through $pins
  }
  set paths [find_timing_paths -path_delay $kind {*}$throughs -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set result [describe [lindex $paths 0]]

  # The kit's scan flops check SI in every mode, so where the worst path ends on a scan input
  # the worst one that ends elsewhere is given too.
  if {[string match */SI [lindex $result 2]]} {
    foreach path $paths {
      set other [describe $path]
      if {![string match */SI [lindex $other 2]]} {
        lappend result $other
        break
      }
    }
  }
  return $result
}

proc describe {path} {
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach kind {max min} label {setup hold} {
  set found 0
  foreach sides {into out_of {out_of into}} words {{into the slices} {out of the slices} {from slice to slice}} {
    set result [worst $kind {*}[lmap side $sides {set $side}]]
    if {$result eq ""} {
      puts $report "$label $words: no path"
      continue
    }
    incr found
    lassign $result slack from to other
    puts $report [format "%s %s: %.1f ps from %s to %s" $label $words $slack $from $to]
    if {$other ne ""} {
      puts $report [format "  not ending on a scan input: %.1f ps from %s to %s" {*}$other]
    }
    if {$slack < 0} {
      incr faults
    }
  }
  if {$found == 0} {
    puts $report "FAIL: no $label path crosses a slice boundary"
    incr faults
  }
  puts $report [format "%s flat, for the record: %.1f ps" $label [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}
puts $report "flat timing $corner $mode: [expr {$faults ? {FAIL} : {PASS}}]"
close $report
exit [expr {$faults ? 1 : 0}]
