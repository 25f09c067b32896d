# clock arrival of a pin at the slow corner, in ns
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  expr {[$path arrival] * 1e9}
}

# Every flop and SRAM clock pin of a clock as {pin earliest latest}, and each partition's clock pin
# with the span of its own tree added.
proc clock_sinks {clock} {
  lassign $::partition_clock_latency partition_least partition_most
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set time [clock_arrival $pin]
    if {$time eq ""} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::partition} {
      lappend sinks [list $pin [expr {$time + $partition_least}] [expr {$time + $partition_most}]]
    } else {
      lappend sinks [list $pin $time $time]
    }
  }
  return $sinks
}

# earliest, mean and latest arrival, and the count of sinks
proc latency_summary {clock} {
  set sinks [clock_sinks $clock]
  set least [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set most [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {expr {([lindex $sink 1] + [lindex $sink 2]) / 2}}]] / [llength $sinks]}]
  list $least $mean $most [llength $sinks]
}

# the first stage of a line: the one of its cells whose input lies on the net that feeds it
proc line_head {net pattern} {
  foreach iterm [$net getITerms] {
    if {[string match $pattern [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the stages of a clock's delay line, from its port to the tree
proc line_stages {clock} {
  set line {}
  set feed [[[ord::get_db_block] findBTerm $clock] getNet]
  while {[set head [line_head $feed ${clock}_line*]] ne ""} {
    lappend line $head
    set feed [[$head findITerm X] getNet]
  }
  return $line
}

# a stage of a delay line in another size, kept from repair
proc swap_stage {inst cell} {
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $cell]
  $inst setDoNotTouch 1
}
