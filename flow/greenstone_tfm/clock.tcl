source flow/greenstone_tfm/bands.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

source flow/memory_test.tcl
set test_clock_srams [free_test_clock_pins]

clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# The builder balanced the partitions' clock pins on branches of its general tree that differed
# by up to six levels and 2 mm of wire, so on extracted wires the pins spread over 0.3 ns. The
# pins leave that tree, with the buffers that then drive nothing, for a branch of their own
# below. The builder still sees them, since without them it left the top's sinks 1.1 ns apart.
set partition_clock_pins {}
set freed {}
foreach inst [get_cells -filter "ref_name == $partition"] {
  set iterm [[ord::get_db_block] findITerm [get_full_name $inst]/clk]
  lappend partition_clock_pins [get_full_name $inst]/clk
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      lappend freed [[$driver getInst] getName]
    }
  }
  $iterm disconnect
}
remove_unloaded $freed

# The clk tree's root moves to where its delay line will stand, in the middle of the central
# channel, before any balancing, since the trunk's long wires depend on it. It leaves the fence
# that the builder put it in, or the legalizer takes it back there.
lassign [dict get [band_boxes] central] x0 y0 x1 y1
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clk_line_x [expr {($x0 + $x1) / 2}]
set clk_line_y [expr {($y0 + $y1) / 2}]
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  set root [$iterm getInst]
  if {[$root getGroup] ne "NULL"} {
    [$root getGroup] removeInst $root
  }
  $root setLocation [expr {$clk_line_x + round(10 * $dbu)}] $clk_line_y
}

source flow/greenstone_tfm/sinks.tcl

# The delay line is shared by every sink, so clock reconvergence pessimism removal takes its
# derate back out. Stages go in at the port until the middle of the sinks' spread at the slow
# corner reaches the target, since the window binds the earliest and the latest sink.
proc delay_line {clock x y} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set dbu [$block getDbUnitsPerMicron]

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

# mean arrival of the partitions' sinks and of the top's own, at the slow corner
proc partition_means {clock} {
  set partition_times {}
  set top_times {}
  foreach sink [clock_sinks $clock] {
    lassign $sink pin earliest latest
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::partition} {
      lappend partition_times [expr {($earliest + $latest) / 2}]
    } else {
      lappend top_times [expr {($earliest + $latest) / 2}]
    }
  }
  list [expr {[tcl::mathop::+ {*}$partition_times] / [llength $partition_times]}] \
    [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
}

proc branch_buffer {cell loads x y name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name $name -net_name $name]
  lappend ::branch_buffers $buffer
  return [get_full_name $buffer]/A
}

# The four clock pins lie in a row at one pitch below the partitions. A tree mirrored about the
# middle of that row, with a buffer at each pin, one between each pair, one halfway to each of
# those, and a root at the middle, gives each pin the same cells and the same wire. A line of
# stages ahead of the root then brings the partitions' mean to that of the top's own sinks.
proc partition_branch {clock pins} {
  set ::branch_buffers {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $clock] getNet]
  set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set xs {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    $iterm connect $port_net
    lassign [$iterm getAvgXY] found x y
    lappend xs [expr {$x / double($dbu)}]
    set edge [expr {$y / double($dbu)}]
  }
  set order [lsort -real -indices $xs]
  set pins [lmap i $order {lindex $pins $i}]
  set xs [lmap i $order {lindex $xs $i}]
  set y [expr {$edge - 3 * $row}]
  set middle [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}]
  set pitch [expr {([lindex $xs 3] - [lindex $xs 0]) / 3}]

  set leaves {}
  foreach pin $pins x $xs {
    lappend leaves [branch_buffer $::branch_leaf_cell $pin $x $y ${clock}_partition_leaf]
  }
  set pairs {}
  foreach side {0 1} sign {-1 1} {
    set loads [lrange $leaves [expr {2 * $side}] [expr {2 * $side + 1}]]
    set pair [branch_buffer $::branch_cell $loads [expr {$middle + $sign * $pitch}] [expr {$y - $row}] ${clock}_partition_pair]
    lappend pairs [branch_buffer $::branch_repeater_cell $pair [expr {$middle + $sign * $pitch / 2}] [expr {$y - 2 * $row}] ${clock}_partition_half]
  }
  set head [branch_buffer $::branch_cell $pairs $middle [expr {$y - $row}] ${clock}_partition_root]

  unset_timing_derate
  estimate_parasitics -placement
  lassign [partition_means $clock] partition top
  set stages 0
  set step 0.0
  while {$partition + $step / 2 < $top} {
    set head [branch_buffer $::line_cell $head $middle [expr {$y - 3 * $row}] ${clock}_partition_line]
    incr stages
    estimate_parasitics -placement
    set before $partition
    lassign [partition_means $clock] partition top
    set step [expr {$partition - $before}]
  }
  foreach buffer $::branch_buffers {
    set_dont_touch $buffer
  }
  puts [format "clock: %s partition branch with a line of %d stages, partitions' mean %.3f ns, top's %.3f ns" $clock $stages $partition $top]
}

partition_branch clk $partition_clock_pins

# clk: the line in the middle of the central channel, fed from the pin in the middle of the south edge
delay_line clk [expr {$clk_line_x / double($dbu)}] [expr {$clk_line_y / double($dbu)}]

# pclk: the line beside the register file's root, in the crossbar channel
set pclk_root [lindex [[[[ord::get_db_block] findBTerm pclk] getNet] getITerms] 0]
lassign [[$pclk_root getInst] getLocation] x y
delay_line pclk [expr {$x / $dbu}] [expr {$y / $dbu}]
tie_test_clock_pins $test_clock_srams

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
