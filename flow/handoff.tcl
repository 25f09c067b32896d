# A timing view written with several corners loaded takes the slow corner's clock-to-output at the
# fast one, so every view runs in a session of its own.
set block $::env(BLOCK)
set view $::env(HANDOFF_VIEW)
set corners $::env(HANDOFF_CORNERS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc fail {message} {
  puts "HANDOFF-FAIL $::block $::view: $message"
  exit 1
}

if {$view eq "timing" && [llength $corners] != 1} {
  fail "a timing view takes exactly one corner, not $corners"
}

read_db $::env(HANDOFF_DB)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
source $platform/setRC.tcl

# port budgets count from the built tree
set ::clock_tree_built 1

# the SDC reads clock arrivals, so its reference pins are chosen on the extracted wires
proc read_corner_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
  }
}

# the functional SDCs take the core clock's period of a grade from PERIOD, and 8.333 ns where it is unset
if {[info exists ::env(HANDOFF_PERIOD)] && $::env(HANDOFF_PERIOD) ne ""} {
  set ::PERIOD $::env(HANDOFF_PERIOD)
}

switch $view {
  timing {
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_corner_parasitics
    write_timing_model -corner $corners -library_name ${block}_$corners $::env(HANDOFF_OUT)
  }
  constraints {
    read_corner_parasitics
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $::env(HANDOFF_OUT)
  }
  default {
    fail "no view $view"
  }
}
