source flow/greenstone_tfm/bands.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

source flow/greenstone_tfm/sinks.tcl

# The delay line is shared by every sink, so clock reconvergence pessimism removal takes its
# derate back out. Stages go in at the port until the middle of the sinks' spread at the slow
# corner reaches the target, since the window binds the earliest and the latest sink.
proc delay_line {clock x y} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set dbu [$block getDbUnitsPerMicron]

  # the tree's root buffers move beside the line
  foreach iterm [$port_net getITerms] {
    set root [$iterm getInst]
    $root setLocation [expr {round(($x + 10) * $dbu)}] [expr {round($y * $dbu)}]
  }

  unset_timing_derate
  estimate_parasitics -placement
  lassign [latency_summary $clock] least mean most
  set stages 0
  set step 0.0
  while {($least + $most) / 2 + $step / 2 < $::clock_target} {
    set buffer [insert_buffer -buffer_cell $::line_cell -net $port_net -location [list $x $y] \
      -buffer_name ${clock}_line_$stages -net_name ${clock}_line_$stages]
    set_dont_touch $buffer
    incr stages
    estimate_parasitics -placement
    set before [expr {$least + $most}]
    lassign [latency_summary $clock] least mean most
    set step [expr {($least + $most - $before) / 2}]
  }
  puts [format "clock: %s line of %d stages, sinks at %.3f to %.3f ns, mean %.3f" $clock $stages $least $most $mean]
}

# The tree builder can leave a long branch short, as the one up a partition channel to the north
# strip, which came out 0.4 ns early. In each round a leaf net whose registers arrive earlier
# than leaf_trim before the mean takes one more buffer in front of all its loads.
proc trim_early_leaves {clock} {
  unset_timing_derate
  estimate_parasitics -placement
  set leaves [dict create]
  set times {}
  foreach sink [clock_sinks $clock] {
    lassign $sink pin earliest latest
    set time [expr {($earliest + $latest) / 2}]
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $time $pin]
    lappend times $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set trimmed 0
  dict for {net sinks} $leaves {
    set arrivals [lmap sink $sinks {lindex $sink 0}]
    if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] < $mean - $::leaf_trim} {
      set buffer [insert_buffer -buffer_cell $::line_cell -load_pins [lmap sink $sinks {lindex $sink 1}] \
        -buffer_name ${clock}_trim -net_name ${clock}_trim]
      set_dont_touch $buffer
      incr trimmed
    }
  }
  return $trimmed
}

foreach clock {clk pclk} {
  for {set round 0} {$round < $trim_rounds} {incr round} {
    set trimmed [trim_early_leaves $clock]
    estimate_parasitics -placement
    lassign [latency_summary $clock] least mean most
    puts [format "clock: %s trim round %d, %d leaves delayed, sinks at %.3f to %.3f ns, mean %.3f" $clock $round $trimmed $least $most $mean]
    if {!$trimmed} break
  }
}

# clk: the line in the middle of the central channel, fed from the pin in the middle of the south edge
lassign [dict get [band_boxes] central] x0 y0 x1 y1
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
delay_line clk [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]

# pclk: the line beside the register file's root, in the crossbar channel
set pclk_root [lindex [[[[ord::get_db_block] findBTerm pclk] getNet] getITerms] 0]
lassign [[$pclk_root getInst] getLocation] x y
delay_line pclk [expr {$x / $dbu}] [expr {$y / $dbu}]

join_fences
keep_off_blocks
detailed_placement

# port budgets follow the built tree
read_constraints 1
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
join_fences
keep_off_blocks
detailed_placement
global_connect
check_placement -verbose -report_file_name [stage_report placement]

estimate_parasitics -placement
report_stage_timing
report_clock_skew -corner slow > [stage_report skew]
unset_timing_derate
foreach clock {clk pclk} {
  lassign [latency_summary $clock] least mean most count
  puts [format "clock: %s at the slow corner, %d sinks at %.3f to %.3f ns, mean %.3f, skew %.3f" $clock $count $least $most $mean [expr {$most - $least}]]
}
check_supplies {VDD VSS}
