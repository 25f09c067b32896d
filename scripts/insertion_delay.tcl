set report_lines {}
set faults {}

proc say {line} {
  lappend ::report_lines $line
}

proc finish {verdict} {
  say "insertion delay: $verdict"
  set out [open $::env(CHECK_REPORT) w]
  puts $out [join $::report_lines \n]
  close $out
  puts [join $::report_lines \n]
  exit [expr {$verdict eq "pass" ? 0 : 1}]
}

if {[catch {
  set corner $::env(CHECK_CORNER)
  set skew_limit $::env(CHECK_SKEW)
  # no window at a level whose clock port is not the block's
  set window [expr {[info exists ::env(CHECK_WINDOW)] ? $::env(CHECK_WINDOW) : ""}]
  source [file join [file dirname [info script]] flat_design.tcl]

  # The window and the skew are targets on the tree itself, so they are read without OCV derates.
  unset_timing_derate
  refresh_timing

  # flop and SRAM clock pins, by the rising edge at the clock port
  set sinks {}
  set memories {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property [$pin instance] liberty_cell] is_memory]} {
      lappend memories [get_full_name $pin]
    }
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL" || ![regexp { (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      dict set sinks $clock [get_full_name $pin] [expr {[$path arrival] * 1e9}]
    }
  }
  if {![dict size $sinks]} {
    error "no clock reaches a register"
  }

  # An SRAM's test clock pin has setup and hold checks but no clocked arc of its own, so it is not
  # a register's clock pin. It joins the sinks beside its SRAM's A_CLK.
  set test_clock_pins 0
  foreach name $memories {
    regsub {/A_CLK$} $name {/A_BIST_CLK} test_name
    set test_pin [get_pins -quiet $test_name]
    if {$test_name eq $name || ![llength $test_pin]} continue
    incr test_clock_pins
    set reached 0
    set vertex [lindex [$test_pin vertices] 0]
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL" || ![regexp { (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      dict set sinks $clock $test_name [expr {[$path arrival] * 1e9}]
      set reached 1
    }
    if {!$reached} {
      lappend faults "$test_name: no clock reaches this SRAM's test clock pin"
    }
    lappend memories $test_name
  }
} message]} {
  say "insertion delay: can't run: $message"
  finish fail
}

say "insertion delay, $top flat, $corner corner, without derates"
if {[lindex $spefs 0] eq "-"} {
  say "trial: [lindex $netlists 0] without parasitics"
}
if {$unannotated} {
  say "note: $unannotated drivers without parasitics: [join $unannotated_names {, }]"
}
if {$unconnected} {
  say "note: $unconnected outputs on no net, which need none"
}
say ""
say [format "%-6s %-30s %6s %7s %7s %7s %7s" clock level sinks min max mean skew]

# a sink belongs to the deepest hardened instance whose path prefixes it
proc level_of {name} {
  foreach path [dict keys $::instances] {
    if {[string first "$path/" $name] == 0} {
      return "$path ([dict get $::instances $path])"
    }
  }
  return $::top
}

proc summary {clock level times} {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "%-6s %-30s %6d %7.3f %7.3f %7.3f %7.3f" $clock $level [llength $times] $least $most $mean [expr {$most - $least}]]
  return [list $least $most]
}

dict for {clock pins} $sinks {
  set groups {}
  dict for {name time} $pins {
    dict lappend groups [level_of $name] $time
  }
  foreach level [lsort [dict keys $groups]] {
    lassign [summary $clock $level [dict get $groups $level]] least most
  }
  if {[dict size $groups] > 1} {
    lassign [summary $clock all [dict values $pins]] least most
  }
  set ranked [lsort -real -stride 2 -index 1 $pins]
  lassign [lrange $ranked 0 1] first first_time
  lassign [lrange $ranked end-1 end] last last_time
  say "       earliest $first [format %.3f $first_time]"
  say "       latest   $last [format %.3f $last_time]"
  foreach name $memories {
    if {[dict exists $pins $name]} {
      say "       SRAM     $name [format %.3f [dict get $pins $name]]"
    }
  }

  set skew [expr {$most - $least}]
  if {$skew > $skew_limit} {
    lappend faults "$clock skew [format %.3f $skew] ns is over $skew_limit ns"
  }
  if {[llength $window] == 2} {
    lassign $window low high
    set early [llength [lmap time [dict values $pins] { if {$time < $low} { set time } else continue }]]
    set late [llength [lmap time [dict values $pins] { if {$time > $high} { set time } else continue }]]
    if {$early || $late} {
      lappend faults "$clock: $early sinks under $low ns and $late over $high ns"
    }
  }
}

say ""
if {[llength $window] == 2} {
  say "target: every sink within [lindex $window 0] to [lindex $window 1] ns, skew at most $skew_limit ns"
} else {
  say "target: skew at most $skew_limit ns; no window at this level, whose clock port is not the block's"
}
if {[lindex $spefs 0] eq "-"} {
  lappend faults "$top has no parasitics, so this was a trial"
}
foreach fault $faults {
  say "FAULT $fault"
}
finish [expr {[llength $faults] ? "fail" : "pass"}]
