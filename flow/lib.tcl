set flow_stages {floorplan pdn place clock route eco views}
set def_stages {floorplan place clock route eco}

proc previous_stage {stage} {
  set at [lsearch $::flow_stages $stage]
  lindex $::flow_stages [expr {$at - 1}]
}

proc tree_built {stage} {
  expr {[lsearch $::flow_stages $stage] > [lsearch $::flow_stages clock]}
}

source flow/grade.tcl

# The flow times shift and functional paths together, so the test ports stay free, and a block's
# flow.sdc constrains what that frees. Timing views are functional and read a copy of the
# constraints without driving cells, which a view would otherwise count into every arc.
proc read_constraints {built} {
  set ::clock_tree_built $built
  if {$::stage eq "views"} {
    read_sdc $::build/final/$::block.views.sdc
  } else {
    read_sdc constraints/$::block.func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {[file exists constraints/$::block.flow.sdc]} {
      read_sdc constraints/$::block.flow.sdc
    }
  }
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

# The platform's wire values give Via1 to Via4 a tenth of the 20 ohm a cut that the technology
# LEF states, and sign-off extracts with the LEF's values. Estimates and the flow's extraction
# take these too, or the tree and the long nets read faster than sign-off finds them.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
proc lef_via_resistance {} {
  foreach {cut ohms} $::via_resistance {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
}

# the kit's extraction rules, which sign-off reads too
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Sign-off scales the extracted wire capacitance by corner, and writes the scale as the C_UNIT
# of its parasitics files. The hand-off's parasitics take the scale from this line.
set wire_cap_scale {slow 1.12 typ 1 fast 0.88}

# spare cells of both levels, one of each kind to a cluster; the spare check reads this list too
set spare_kinds {
  inverter sg13g2_inv_2
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  mux sg13g2_mux2_1
  flop sg13g2_dfrbpq_1
  buffer sg13g2_buf_2
}

# nominal parasitics read at each corner with that corner's capacitance scale
proc read_scaled_parasitics {extracted corners} {
  set file [open $extracted]
  set text [read $file]
  close $file
  foreach corner $corners {
    set scale [dict get $::wire_cap_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled_text]} {
      fail "$extracted has no C_UNIT of 1 PF"
    }
    set scaled $::build/reports/$::stage.$corner.spef
    set file [open $scaled w]
    puts -nonewline $file $scaled_text
    close $file
    read_spef -corner $corner $scaled
  }
}

proc stage_report {name} {
  return $::build/reports/$::stage.$name.rpt
}

proc fail {message} {
  puts "FLOW-FAIL $::block $::stage: $message"
  exit 1
}

# cells whose outputs drive nothing are removed, and then the drivers that this leaves unloaded
proc remove_unloaded {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set inst [$block findInst [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$inst eq "NULL"} continue
    set loaded 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {![$iterm isOutputSignal]} {
        lappend inputs $net
      } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set loaded 1
      }
    }
    if {$loaded} continue
    odb::dbInst_destroy $inst
    incr removed
    foreach net $inputs {
      if {[llength [$net getBTerms]]} continue
      set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { [$iterm getInst] getName } else continue }]
      if {[llength $drivers] == [llength [$net getITerms]]} {
        lappend names {*}$drivers
      }
    }
  }
  puts "$::stage: $removed cells left driving nothing are removed"
}

# Spare flops have their clock pins tied low, so the check lists them as unclocked. Those pins
# alone pass, and anything else that it lists fails the stage.
proc check_constrained {} {
  set report [stage_report constrained]
  check_setup -unconstrained_endpoints -no_clock -loops -verbose > $report
  set stream [open $report]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  set others 0
  set listed 1
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s} $line]} {
      if {!$listed} {
        incr others
      }
      set listed 0
      continue
    }
    set listed 1
    if {![string match spare_*/CLK [string trim $line]]} {
      incr others
    }
  }
  if {!$listed || $others} {
    fail "unconstrained or unclocked paths besides the spare flops, see $report"
  }
}

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
  }
}

proc check_supplies {nets {flags {}}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on [join $nets { or }]"
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$flags -error_file [stage_report grid_$net]} message]} {
      fail "supply net $net is not connected: $message"
    }
  }
}

proc report_stage_timing {} {
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > [stage_report setup]
  report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > [stage_report hold]
  report_checks -path_delay max -corner slow -through [get_pins -quiet */A_DOUT*] -group_path_count 5 -fields {slew cap fanout} -digits 3 > [stage_report memory_read]
  report_tns -max -digits 3 > [stage_report tns]
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3

  # functional mode alone, as sign-off times it
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > [stage_report setup_func]
  puts "functional mode:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  unset_case_analysis [get_ports {scan_en test_mode}]
}
