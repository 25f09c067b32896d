proc env_words {name} {
  if {![info exists ::env($name)] || ![llength $::env($name)]} {
    error "$name is empty"
  }
  return $::env($name)
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
}

# bring the search up to date, so that arrivals and slacks can be read pin by pin
proc refresh_timing {} {
  sta::worst_slack_cmd max
}

# one word a level, top first, and - for a level without parasitics
set levels [env_words FLAT_LEVELS]
set netlists [env_words FLAT_NETLISTS]
set spefs [env_words FLAT_SPEFS]
set libs [env_words FLAT_LIBS]
set sdcs [env_words FLAT_SDC]
if {[llength $netlists] != [llength $levels] || [llength $spefs] != [llength $levels]} {
  error "FLAT_LEVELS, FLAT_NETLISTS and FLAT_SPEFS differ in length"
}
require_files [concat $libs $netlists [lsearch -all -inline -not -exact $spefs -] $sdcs]
set top [lindex $levels 0]

foreach lib $libs {
  read_liberty $lib
}
foreach netlist [lreverse $netlists] {
  read_verilog $netlist
}
link_design $top

# the functional SDCs read the core clock's period from PERIOD, and take 8.333 ns where it is unset
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
  set ::PERIOD $::env(FLAT_PERIOD)
}

# port budgets count from the built tree
set ::clock_tree_built 1
foreach sdc $sdcs {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

if {[lindex $spefs 0] ne "-"} {
  read_spef [lindex $spefs 0]
}
set instances {}
foreach level [lrange $levels 1 end] spef [lrange $spefs 1 end] {
  set copies [get_cells -hierarchical -quiet -filter "ref_name == $level"]
  if {![llength $copies]} {
    error "$top holds no instance of $level"
  }
  foreach copy $copies {
    set path [get_full_name $copy]
    if {$spef ne "-"} {
      read_spef -path $path $spef
    }
    dict set instances $path $level
  }
}

# Drivers left without parasitics, by name. An output on no net, as a spare cell's, has no wire
# to annotate and is counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> listed]} {
  error "unreadable parasitic annotation report"
}
set unannotated_names {}
set unconnected 0
foreach line [lrange $lines 1 $listed] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr unconnected
  } elseif {$pin ne "" || [get_ports -quiet $name] ne ""} {
    lappend unannotated_names $name
  } else {
    error "unreadable parasitic annotation report: $line"
  }
}
if {![regexp {^Found \d+ partially unannotated drivers\.$} [lindex $lines [expr {$listed + 1}]]]} {
  error "unreadable parasitic annotation report"
}
set unannotated [llength $unannotated_names]
