source flow/greenstone_tfm/bands.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# The partition's abstract carries no antenna values, so the router cannot see the gates behind
# its inputs. A diode goes beside each partition input pin, in the channel outside its edge, and
# beside each gate that a partition output drives.
proc place_diode {net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_cell] antenna_[incr ::diodes]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set diodes 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set step [expr {round($antenna_offset * $dbu)}]
foreach inst [get_cells -filter "ref_name == $partition"] {
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $step : [$box yMax] + $step}]
      place_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
puts "route: $diodes antenna diodes beside the partitions"
join_fences
clear_block_rows
detailed_placement
global_connect

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [stage_report congestion]
estimate_parasitics -global_routing
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -hold -hold_margin $hold_margin
join_fences
keep_off_blocks
clear_block_rows
detailed_placement
global_connect

# An incremental update would reroute only the nets of the moved cells and keep the overflow
# of all others, so the design is routed again in full.
global_route -allow_congestion -congestion_report_file [stage_report congestion]

repair_antennas $antenna_cell -ratio_margin 10
join_fences
global_connect
check_placement -verbose -report_file_name [stage_report antenna_placement]

detailed_route -output_drc [stage_report drc] -droute_end_iter 64
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [stage_report placement]
check_antennas -report_file [stage_report antenna]
report_stage_timing
