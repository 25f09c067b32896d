source flow/greenstone_tfm/bands.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair, balancing and reports read the routed wires as sign-off extracts them, each corner with
# its capacitance scale, since the router's own extraction reads more capacitance than sign-off's.
proc read_signoff_parasitics {} {
  set def $::build/reports/eco.extracted.def
  set spef $::build/reports/eco.extracted.spef
  write_def $def
  exec env EXTRACT_LEFS=$::lef_files EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    openroad -exit -no_splash -threads 1 flow/extract.tcl > $::build/logs/eco_extract.log 2>@1
  read_scaled_parasitics $spef {slow fast}
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

remove_fillers

# The tree was balanced on estimates, and the partitions' branch and the top's own tree read up to
# 0.2 ns apart on extracted wires. On sign-off's extraction the partitions' line gains or loses
# stages until the middle of the partitions' sinks meets that of the top's own, and each delay
# line until the middle of all its sinks sits at the window's middle.
source flow/greenstone_tfm/sinks.tcl

# earliest and latest sink of a clock, of all, of the partitions' and of the top's own
proc sink_ranges {clock} {
  set times {all {} partitions {} top {}}
  foreach sink [clock_sinks $clock] {
    lassign $sink pin earliest latest
    set group [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::partition ? "partitions" : "top"}]
    foreach key [list all $group] {
      dict lappend times $key $earliest $latest
    }
  }
  dict map {key values} $times {
    if {![llength $values]} continue
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }
}

proc middle {range} {
  expr {([lindex $range 0] + [lindex $range 1]) / 2}
}

proc add_stage {net pattern name} {
  set head [line_head $net $pattern]
  lassign [$head getLocation] x y
  $head setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $::line_cell -load_pins [get_pins [$head getName]/A] \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name $name -net_name $name]
  set_dont_touch $buffer
  $head setDoNotTouch 1
}

proc remove_stage {net pattern} {
  set head [line_head $net $pattern]
  if {$head eq ""} {
    return 0
  }
  set driven [[$head findITerm X] getNet]
  $head setDoNotTouch 0
  foreach iterm [$driven getITerms] {
    set load [$iterm getInst]
    if {$load eq $head} continue
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $kept
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $driven
  return 1
}

# the distance of a clock's earliest and latest sink to the nearer end of the window
proc window_margin {clock} {
  lassign [dict get [sink_ranges $clock] all] least most
  expr {min($least - [lindex $::insertion_window 0], [lindex $::insertion_window 1] - $most)}
}

# swaps of line stages in one balance round
set line_trim_swaps 3

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set window_middle [expr {([lindex $insertion_window 0] + [lindex $insertion_window 1]) / 2}]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  read_signoff_parasitics
  unset_timing_derate
  set changes 0
  global_route -start_incremental

  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set feed [[[line_head $port_net clk_line*] findITerm X] getNet]
  while {[line_head $feed clk_line*] ne ""} {
    set feed [[[line_head $feed clk_line*] findITerm X] getNet]
  }
  set ranges [sink_ranges clk]
  set partition_stages [expr {round(([middle [dict get $ranges top]] - [middle [dict get $ranges partitions]]) / $line_step)}]
  puts [format "eco: balance round %d, clk partitions at %.3f to %.3f ns, top at %.3f to %.3f ns, %+d partition stages" \
    $round {*}[dict get $ranges partitions] {*}[dict get $ranges top] $partition_stages]
  for {set count 0} {$count < abs($partition_stages)} {incr count} {
    if {$partition_stages > 0} {
      add_stage $feed clk_partition_line* clk_partition_line_eco_$round
      incr changes
    } else {
      incr changes [remove_stage $feed clk_partition_line*]
    }
  }

  # the whole spread as the partitions' stages will leave it
  set shift [expr {$partition_stages * $line_step}]
  lassign [dict get $ranges top] least most
  lassign [dict get $ranges partitions] partition_least partition_most
  set spread(clk) [list [expr {min($least, $partition_least + $shift)}] [expr {max($most, $partition_most + $shift)}]]
  set spread(pclk) [dict get [sink_ranges pclk] all]

  foreach clock {clk pclk} {
    set line_stages [expr {round(($window_middle - [middle $spread($clock)]) / $line_step)}]
    puts [format "eco: balance round %d, %s at %.3f to %.3f ns, %+d line stages" $round $clock {*}$spread($clock) $line_stages]
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    for {set count 0} {$count < abs($line_stages)} {incr count} {
      if {$line_stages > 0} {
        add_stage $port_net ${clock}_line* ${clock}_line_eco_$round
        incr changes
      } else {
        incr changes [remove_stage $port_net ${clock}_line*]
      }
    }
  }

  # Whole stages move the sinks 0.125 ns. With none left to add, the line's stages take the sizes
  # that leave its sinks the widest margin to the window, on the same wires, one swap at a time
  # while the margin grows. The last stage drives the tree, and a swap there moves the sinks by
  # 0.1 ns or more; a stage inside the line drives the next stage alone, and a swap there moves
  # them by 10 to 30 ps, which the margin at both ends of the window needs.
  if {!$changes} {
    foreach clock {clk pclk} {
      set line [line_stages $clock]
      if {![llength $line]} continue
      set best_margin [window_margin $clock]
      for {set swap 0} {$swap < $line_trim_swaps} {incr swap} {
        set best {}
        foreach line_stage $line {
          set before [[$line_stage getMaster] getName]
          foreach cell $line_trim_cells {
            if {$cell eq $before} continue
            swap_stage $line_stage $cell
            set margin [window_margin $clock]
            if {$margin > $best_margin + 0.001} {
              set best [list $line_stage $cell]
              set best_margin $margin
            }
          }
          swap_stage $line_stage $before
        }
        if {![llength $best]} break
        swap_stage {*}$best
        incr changes
        puts [format "eco: balance round %d, %s line stage %s takes %s" $round $clock [[lindex $best 0] getName] [lindex $best 1]]
      }
      puts [format "eco: balance round %d, %s margin %.3f ns to the window" $round $clock $best_margin]
    }
  }
  if {!$changes} {
    global_route -end_incremental
    break
  }
  join_fences
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc [stage_report drc] -droute_end_iter 64
}

# the derates back for repair
read_constraints 1

# Sign-off read slews at SRAM inputs and loads on long outputs beyond what the repair at global
# route saw, so limits and timing are repaired again on extracted wires, in rounds that end once
# both meet with the margins. Timing repair can leave new loads on a net that the limits' repair
# has just split, so the limits are repaired once more after it, and the last round only measures.
set eco_rounds 5
set eco_setup_margin 0.05
set sram_input_buffer sg13g2_buf_4
for {set round 1} {$round <= $eco_rounds} {incr round} {
  read_signoff_parasitics
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set limits [limit_violations]
  puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d limit violations" $round [expr {$setup * 1e9}] [expr {$hold * 1e9}] $limits]
  if {($setup * 1e9 >= $eco_setup_margin && $hold * 1e9 >= $hold_margin && !$limits) || $round == $eco_rounds} break

  global_route -start_incremental
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  join_fences
  keep_off_blocks
  detailed_placement
  global_connect
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin 10
  detailed_route -output_drc [stage_report drc] -droute_end_iter 64
}

# The last SRAM inputs over their slew limit each get a buffer of their own beside the pin,
# where the repair rounds left their buffers away from the SRAM edge.
read_signoff_parasitics
set report [stage_report slew]
report_check_types -max_slew -violators > $report
set file [open $report]
set violators {}
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
    lappend violators $name
  }
}
close $file
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set buffered 0
global_route -start_incremental
foreach name [lsort -unique $violators] {
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  set sram [$iterm getInst]
  if {[[$sram getMaster] getName] ne $bank_sram || ![$iterm isInputSignal]} continue
  set box [$sram getBBox]
  lassign [$iterm getAvgXY] found x y
  set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 3 * $row_height : [$box yMax] + 3 * $row_height}]
  set buffer [insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_input_$buffered -net_name sram_input_$buffered]
  set_dont_touch $buffer
  incr buffered
}
puts "eco: $buffered SRAM inputs over their slew limit buffered at their pins"
if {$buffered} {
  join_fences
  keep_off_blocks
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc [stage_report drc] -droute_end_iter 64
} else {
  global_route -end_incremental
}

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [stage_report placement]
check_antennas -report_file [stage_report antenna]
read_signoff_parasitics
report_stage_timing
puts "eco: [limit_violations] limit violations on sign-off's extraction"
