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

  # The targets hold with OCV, so each sink is read with the constraints' derates: its early
  # arrival against the window's low end and its late arrival against the high end.
  refresh_timing

  # early and late arrival of a clock pin, by the rising edge at the clock port
  proc arrivals {clock_var vertex} {
    upvar $clock_var clock
    set times {}
    foreach min_max {min max} {
      set time ""
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
        if {$path ne "NULL" && [regexp { (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
          set arrival [expr {[$path arrival] * 1e9}]
          if {$time eq "" || ($min_max eq "min" ? $arrival < $time : $arrival > $time)} {
            set time $arrival
          }
        }
      }
      if {$time eq ""} {
        return {}
      }
      lappend times $time
    }
    return $times
  }

  # flop and SRAM clock pins
  set sinks {}
  set memories {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property [$pin instance] liberty_cell] is_memory]} {
      lappend memories [get_full_name $pin]
    }
    set times [arrivals clock [lindex [$pin vertices] 0]]
    if {[llength $times]} {
      dict set sinks $clock [get_full_name $pin] $times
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
    set times [arrivals clock [lindex [$test_pin vertices] 0]]
    if {[llength $times]} {
      dict set sinks $clock $test_name $times
    } else {
      lappend faults "$test_name: no clock reaches this SRAM's test clock pin"
    }
    lappend memories $test_name
  }
} message]} {
  say "insertion delay: can't run: $message"
  finish fail
}

say "insertion delay, $top flat, $corner corner, early arrivals with the early derate and late ones with the late derate"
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
say [format "%-6s %-30s %6s %7s %7s %7s" clock level sinks early late skew]

# a sink belongs to the deepest hardened instance whose path prefixes it
proc level_of {name} {
  foreach path [dict keys $::instances] {
    if {[string first "$path/" $name] == 0} {
      return "$path ([dict get $::instances $path])"
    }
  }
  return $::top
}

# earliest early and latest late arrival of a list of {early late} pairs
proc summary {clock level times} {
  set least [tcl::mathfunc::min {*}[lmap pair $times {lindex $pair 0}]]
  set most [tcl::mathfunc::max {*}[lmap pair $times {lindex $pair 1}]]
  say [format "%-6s %-30s %6d %7.3f %7.3f %7.3f" $clock $level [llength $times] $least $most [expr {$most - $least}]]
  return [list $least $most]
}

dict for {clock pins} $sinks {
  set groups {}
  dict for {name times} $pins {
    dict lappend groups [level_of $name] $times
  }
  foreach level [lsort [dict keys $groups]] {
    lassign [summary $clock $level [dict get $groups $level]] least most
  }
  if {[dict size $groups] > 1} {
    lassign [summary $clock all [dict values $pins]] least most
  }
  set first [lindex [lsort -real -stride 2 -index {1 0} $pins] 0]
  set last [lindex [lsort -real -stride 2 -index {1 1} $pins] end-1]
  say "       earliest $first [format %.3f [lindex [dict get $pins $first] 0]] early"
  say "       latest   $last [format %.3f [lindex [dict get $pins $last] 1]] late"
  foreach name $memories {
    if {[dict exists $pins $name]} {
      say "       SRAM     $name [format {%.3f to %.3f} {*}[dict get $pins $name]]"
    }
  }

  set skew [expr {$most - $least}]
  if {$skew > $skew_limit} {
    lappend faults "$clock skew [format %.3f $skew] ns is over $skew_limit ns"
  }
  if {[llength $window] == 2} {
    lassign $window low high
    set early [llength [lmap times [dict values $pins] { if {[lindex $times 0] < $low} { set times } else continue }]]
    set late [llength [lmap times [dict values $pins] { if {[lindex $times 1] > $high} { set times } else continue }]]
    if {$early || $late} {
      lappend faults "$clock: $early sinks under $low ns early and $late over $high ns late"
    }
  }
}

say ""
if {[llength $window] == 2} {
  say "target: every sink's early arrival at least [lindex $window 0] ns and late arrival at most [lindex $window 1] ns, skew (latest late less earliest early) at most $skew_limit ns"
} else {
  say "target: skew (latest late less earliest early) at most $skew_limit ns; no window at this level, whose clock port is not the block's"
}
if {[lindex $spefs 0] eq "-"} {
  lappend faults "$top has no parasitics, so this was a trial"
}
foreach fault $faults {
  say "FAULT $fault"
}
finish [expr {[llength $faults] ? "fail" : "pass"}]
