# cyllene_p2pc ECO on the routed database: timing repair on extracted parasitics, then an
# incremental route of what changed

# The ECO times func at SS, TT and FF, as sign-off does; the kit's scan flops check SI in func
# too, so the scan links get their hold buffers there. At SS alone it left 431 endpoints at the
# slices' header inputs missing hold at FF by up to 20 ps (top layout run T31). Shift is not
# timed here: in a scene of its own the timer passes no clock through a clock gate whose test
# enable is held at 1, so the gated registers dropped out of the mean arrival that the port
# delays count from, and hold repair padded the slices' inputs against a reference 100 ps off
# sign-off's (T19). Repairing hold with the scan enable free instead found the same endpoints
# as func alone (T26 to T29).
set kit_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join $root flow common routing.tcl]
set routed [file join $build route]
set folder [file join $build eco]
file mkdir $folder
read_db [file join $routed $design.odb]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# The register port's input delays count from the reg_clk register nearest the mean arrival,
# which sign-off picks from its own timing of each corner. The host-held registers stand on
# leaves up to 19 ps apart at FF, and the ECO's pick left 42 reg_wdata inputs up to 4.2 ps short
# of hold at sign-off (T38). Hold on reg_clk, whose setup has most of its 4 ns to spare, is
# therefore repaired with 20 ps more uncertainty than the constraints give. The timer has no
# query of a clock's uncertainty, so it is read back from the constraints as written out.
write_sdc [file join $folder loaded.sdc]
set channel [open [file join $folder loaded.sdc]]
set found [regexp -line {^set_clock_uncertainty (?:-hold )?([0-9.]+) (?:\[get_clocks \{)?reg_clk\M} \
  [read $channel] -> reg_clk_hold]
close $channel
if {!$found} {
  error "eco: the constraints give reg_clk no hold uncertainty"
}
puts "eco: reg_clk hold uncertainty $reg_clk_hold ps in the constraints, repaired with 20 ps more"
set_clock_uncertainty -hold [expr {$reg_clk_hold + 20}] [get_clocks reg_clk]

proc read_routed_parasitics {spef} {
  global kit_corners
  foreach corner $kit_corners {
    read_spef -corner [string tolower $corner] $spef
  }
}
read_routed_parasitics [file join $routed $design.spef]
set block [ord::get_db_block]
set slice_delay [slice_insertion_delay [dict get [lindex $block_views 0] lib] \
  [file join $slice_placed p2pc_slice_ss.lib]]
set regions [clock_regions]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# Cells that stay keep their places; only new and resized cells move.
set standing {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set pins([$net getName]) [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing [$inst getName]
    set unchanged([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Clock balance on extracted wires
# The branches were balanced on estimated wires. A branch whose mean now stands more than
# half a delay buffer after the mean arrival of the top's own flops, which the port delays
# count from, gives up buffers of its delay chain.
remove_fillers
global_route -start_incremental
set arrivals [clock_leaf_arrivals $regions $slice_delay]
set means [dict map {branch values} $arrivals {mean_of $values}]
set flop_mean [mean_of [concat {*}[lmap {branch values} $arrivals {
  expr {[dict exists $regions $branch] ? $values : [continue]}
}]]]
dict for {branch mean} $means {
  set chain [lsort -dictionary -decreasing [lmap inst [$block getInsts] {
    expr {[string match clock_${branch}_delay_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  set count [expr {min(int(round(($mean - $flop_mean) / $clock_buffer_delay)), [llength $chain])}]
  foreach name [lrange $chain 0 [expr {$count - 1}]] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
    odb::dbNet_destroy $output
  }
  if {$count > 0} {
    puts [format "eco: %s at %.1f ps against the flops' mean of %.1f ps, %d delay buffers taken out" \
      $branch $mean $flop_mean $count]
  }
}

# Data inputs' setup as sign-off reads it
# Sign-off counts the inputs' delays from the register nearest the mean arrival of each corner
# alone, which need not be this timer's pick. On T43 it read ten invalidation inputs that hold repair
# had padded up to 0.4 ps short of setup at SS, where this timer's worst setup slack was +12.4 ps
# (sign-off run 46). Hold padding on the data inputs therefore sees their maximum delays later by a
# margin, and the constraints are put back behind it.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
  {^(clk|reg_clk|rst_n|reg_rst_n|scan_en|test_mode|scan_in.*|reg_.*)$}]
set channel [open [file join $folder loaded.sdc]]
set input_max_delays {}
foreach {line delay rest port} [regexp -all -inline -line \
    {^set_input_delay ([0-9.]+) (-clock .* -max .*\[get_ports \{([^\}]+)\}\])$} [read $channel]] {
  if {$port in $data_inputs} {
    lappend input_max_delays $delay $rest
  }
}
close $channel
if {[llength $input_max_delays] == 0} {
  error "eco: no maximum input delay of a data input found in the constraints"
}
proc shift_input_delays {margin} {
  foreach {delay rest} $::input_max_delays {
    eval set_input_delay [expr {$delay + $margin}] $rest
  }
}

# Repair
# Hold comes after setup, and setup is looked at again behind it. Hold repair is bounded,
# because unbounded it once added 3,796 buffers, more than an incremental route could clear.
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
shift_input_delays $eco_port_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent \
  -warn_on_max_buffer_count
shift_input_delays 0
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin

# Input ports short of hold
# This timer reads hold from the data inputs up to 7.4 ps better at FF than sign-off does (T41:
# verdict2_ready into slice 1, +4.3 against -3.1 ps), because each counts the inputs' delays from
# the register nearest the mean arrival of its own timing, and repair left those endpoints as they
# were (RSZ-0064). Each endpoint within the margin gets a buffer at its pin, where its setup has
# room for one.
shift_input_delays $eco_port_setup_margin
set port_hold_buffers 0
foreach end [find_timing_paths -path_delay min -from [get_ports $data_inputs] \
    -slack_max $eco_port_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$end pin]
  set name [get_full_name $pin]
  if {[get_property $pin slack_max] < $eco_port_hold_setup} {
    puts "eco: $name left short of hold, since its setup has no room for a buffer"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell $port_hold_buffer -load_pins [list $name] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
    -buffer_name port_hold -net_name port_hold
  incr port_hold_buffers
}
puts "eco: $port_hold_buffers buffers in front of input-port endpoints short of hold"
shift_input_delays 0
set locked {}
foreach name $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $unchanged($name) 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed, moved or were resized is routed again.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set changed [expr {![info exists pins([$net getName])] || $pins([$net getName]) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![info exists unchanged($name)] || $unchanged($name) ne [list [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
route_nets_again $touched [file join $folder drc.rpt] -verbose 1
filler_placement $filler_masters
global_connect

# Outputs and timing over every scene on extracted parasitics
detailed_route -check_only -output_drc [file join $folder drc.rpt]
set violations [router_violations [file join $folder drc.rpt]]
set opens [check_wiring]
write_db [file join $folder $design.odb]
write_def [file join $folder $design.def]
write_verilog -remove_cells $filler_masters [file join $folder $design.v]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $folder $design.spef]
read_routed_parasitics [file join $folder $design.spef]
report_clock_regions [file join $folder $design.regions] $regions $slice_delay
set channel [open [file join $folder $design.summary] w]
puts $channel [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $channel [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $channel [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $channel "router_violations $violations"
puts $channel "opens $opens"
close $channel
puts [exec cat [file join $folder $design.summary]]
set channel [open [file join $folder scenes.rpt] w]
foreach scene [get_scenes] {
  set name [get_name $scene]
  with_output_to_variable text {report_checks -path_delay min_max -scenes $name -format end -group_path_count 1}
  puts $channel "scene $name\n$text"
}
close $channel
