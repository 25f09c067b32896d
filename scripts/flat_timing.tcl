set report_lines {}
set faults {}
set untimed 1e20

proc say {line} {
  lappend ::report_lines $line
}

proc finish {verdict} {
  say "flat timing: $verdict"
  set out [open $::env(CHECK_REPORT) w]
  puts $out [join $::report_lines \n]
  close $out
  puts [join $::report_lines \n]
  exit [expr {$verdict eq "pass" ? 0 : 1}]
}

# pins held constant by case analysis have no paths, whatever their property reads
proc slack {pins side} {
  set worst $::untimed
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc shown {value} {
  expr {$value >= $::untimed ? "-" : [format %.3f $value]}
}

proc bus {name} {
  regsub {\[\d+\]$} $name {}
}

# functional-mode budgets of [[timing.port]]: {port {input|output {min max}}}
proc read_budgets {file} {
  set text [read [set in [open $file]]]
  close $in
  set budgets {}
  foreach entry [lrange [split [string map {"\[\[timing.port\]\]" \x01} $text] \x01] 1 end] {
    set entry [lindex [split [string map {"\n\[" \x02} $entry] \x02] 0]
    if {![regexp -line {^name\s*=\s*(.+)$} $entry -> names]} continue
    if {[regexp -line {^modes\s*=\s*(.+)$} $entry -> modes] && ![string match {*"func"*} $modes]} continue
    set names [regexp -all -inline {[^\s\[\]",]+} $names]
    foreach direction {input output} {
      if {[regexp -line [format {^%s_ns\s*=\s*\[([^\]]+)\]} $direction] $entry -> range]} {
        foreach name $names {
          dict set budgets $name $direction [split [string map {" " ""} $range] ,]
        }
      }
    }
  }
  return $budgets
}

if {[catch {
  set step $::env(CHECK_STEP)
  set corner $::env(CHECK_CORNER)
  # A trial times a top without parasitics, to try the check before the top is routed. It fails
  # whatever it finds.
  set trial [expr {[info exists ::env(CHECK_TRIAL)] && $::env(CHECK_TRIAL) eq "1"}]
  if {$step eq "flat"} {
    set routed [lsearch -all -inline -not -exact [list [lindex $::env(FLAT_NETLISTS) 0] [lindex $::env(FLAT_SPEFS) 0]] -]
    foreach file $routed {
      if {![file readable $file]} {
        error "top not routed: $file is missing"
      }
    }
    if {[lindex $::env(FLAT_SPEFS) 0] eq "-" && !$trial} {
      error "top not routed: no parasitics for the top"
    }
  }
  source [file join [file dirname [info script]] flat_design.tcl]
  refresh_timing
} message]} {
  say "flat timing: can't run: $message"
  finish fail
}

# The budget step times the block alone at its budgets and keeps each port's slacks for the flat step.
if {$step eq "budget"} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set out [open $::env(CHECK_SLACKS) w]
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clocks} continue
    set pin [list [sta::get_port_pin $port]]
    puts $out "[get_full_name $port] [slack $pin max] [slack $pin min]"
  }
  close $out
  exit 0
}

if {[catch {
  set alone {}
  set in [open $::env(CHECK_SLACKS)]
  while {[gets $in line] >= 0} {
    lassign $line name setup hold
    dict set alone $name [list $setup $hold]
  }
  close $in
  if {![dict size $alone]} {
    error "$::env(CHECK_SLACKS) holds no port"
  }
  set budgets [read_budgets $::env(CHECK_BUDGETS)]
  if {![dict size $budgets]} {
    error "$::env(CHECK_BUDGETS) holds no port budget"
  }
} message]} {
  say "flat timing: can't run: $message"
  finish fail
}

# flat slack of a port: its worst over the pins that the port's net reaches on the far side
set rows {}
set broken {}
set broken_ports {}
foreach path [dict keys $instances] {
  foreach pin [get_pins $path/*] {
    set name [string range [get_full_name $pin] [string length $path/] end]
    if {![dict exists $alone $name]} continue
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet $path/$name]
      set side inside
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set side outside
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects $net] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend loads [sta::get_port_pin $port]
      }
    }
    set flat [list [slack $loads max] [slack $loads min]]
    lassign [dict get $alone $name] alone_setup alone_hold
    foreach check {setup hold} alone_slack [list $alone_setup $alone_hold] flat_slack $flat {
      if {$alone_slack >= 0 && $flat_slack < 0} {
        lappend broken [list $flat_slack "$path/$name $check: [shown $alone_slack] ns alone, [shown $flat_slack] ns flat"]
        dict incr broken_ports [bus $name]
      }
    }
    set key [bus $name]
    set row [expr {[dict exists $rows $key] ? [dict get $rows $key] : [list $untimed $untimed $untimed $untimed]}]
    set row [lmap old $row new [list $alone_setup [lindex $flat 0] $alone_hold [lindex $flat 1]] { expr {min($old, $new)} }]
    dict set rows $key $row
  }
}
if {![dict size $rows]} {
  say "flat timing: can't run: no port of [join [lsort -unique [dict values $instances]]] found in $top"
  finish fail
}

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set copies [dict size $instances]
set blocks [join [lsort -unique [dict values $instances]] ", "]
say "flat timing, $top with $copies [expr {$copies == 1 ? "instance" : "instances"}] of $blocks, $corner corner"
set periods {}
foreach clock [all_clocks] {
  lappend periods [format "%s %.3f ns" [get_property $clock name] [get_property $clock period]]
}
say "clock periods: [join [lsort $periods] {, }]"
if {$trial} {
  say "trial: [lindex $netlists 0] without parasitics"
}
if {$unannotated} {
  say "note: $unannotated drivers without parasitics: [join $unannotated_names {, }]"
}
if {$unconnected} {
  say "note: $unconnected outputs on no net, which need none"
}
say "worst setup slack [shown [expr {$worst_setup * 1e9}]] ns, worst hold slack [shown [expr {$worst_hold * 1e9}]] ns"
say ""
say "budgets in ns against the mean clock arrival; alone: the block timed by itself at its budgets;"
say "flat: the worst of its $copies instances"
say [format "%-12s %-4s %8s %8s %8s %8s %8s" port dir budget "setup" "" "hold" ""]
say [format "%-12s %-4s %8s %8s %8s %8s %8s" "" "" "" alone flat alone flat]
foreach key [lsort [dict keys $rows]] {
  set budget "-"
  set direction ""
  if {[dict exists $budgets $key]} {
    set direction [lindex [dict get $budgets $key] 0]
    set budget [lindex [dict get $budgets $key] 1 1]
  }
  lassign [dict get $rows $key] alone_setup flat_setup alone_hold flat_hold
  say [format "%-12s %-4s %8s %8s %8s %8s %8s" $key [string map {input in output out} $direction] $budget \
    [shown $alone_setup] [shown $flat_setup] [shown $alone_hold] [shown $flat_hold]]
}

# the same rows for the port budget table, one a partition port
if {[info exists ::env(CHECK_PORTS)]} {
  set out [open $::env(CHECK_PORTS) w]
  puts $out [join {port direction budget setup_alone setup_flat hold_alone hold_flat broken} \t]
  foreach key [lsort [dict keys $rows]] {
    set direction -
    set budget -
    if {[dict exists $budgets $key]} {
      set direction [lindex [dict get $budgets $key] 0]
      set budget [lindex [dict get $budgets $key] 1 1]
    }
    set count [expr {[dict exists $broken_ports $key] ? [dict get $broken_ports $key] : 0}]
    puts $out [join [list $key $direction $budget {*}[lmap value [dict get $rows $key] { shown $value }] $count] \t]
  }
  close $out
}

say ""
if {[llength $broken]} {
  say "paths that meet their budget and fail flat, worst first:"
  set broken [lsort -real -index 0 $broken]
  foreach item [lrange $broken 0 39] {
    say "  [lindex $item 1]"
  }
  if {[llength $broken] > 40} {
    say "  and [expr {[llength $broken] - 40}] more"
  }
  lappend faults "[llength $broken] port paths meet their budget and fail flat"
} else {
  say "no path meets its budget and fails flat"
}
foreach {check side worst} [list setup max $worst_setup hold min $worst_hold] {
  if {$worst < 0} {
    with_output_to_variable paths [list report_checks -path_delay $side -format end -group_path_count 10 -slack_max 0]
    say ""
    say "failing $check endpoints, the worst ten of each group:"
    foreach line [split [string trim $paths] \n] {
      if {![string match "Warning*" $line]} {
        say "  $line"
      }
    }
    lappend faults "flat $check fails by [format %.3f [expr {-$worst * 1e9}]] ns"
  }
}
if {$trial} {
  lappend faults "top not routed, so this was a trial without its parasitics"
}
foreach fault $faults {
  say "FAULT $fault"
}
finish [expr {[llength $faults] ? "fail" : "pass"}]
