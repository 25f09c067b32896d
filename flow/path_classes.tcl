# Diagnosis: the worst setup slack at the slow corner for each class of path on one saved stage of
# one level. A class is the unit of the endpoint (first name of its instance, with indices dropped),
# or "ports in" and "ports out" for paths that start or end at a port, and the partition's
# accumulator read into its capture register stands apart. Run by 'make path-classes-LEVEL'.
set block $::env(BLOCK)
set build build/$block
source flow/lib.tcl

# the stage after the one read, whose setup reads that stage's database
set stage [lindex $flow_stages [expr {[lsearch $flow_stages $::env(DIAG_STAGE)] + 1}]]
source flow/$block/setup.tcl
read_constraints [tree_built $::env(DIAG_STAGE)]
if {[tree_built $::env(DIAG_STAGE)] && $::env(DIAG_STAGE) ne "clock"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

proc path_class {path} {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  if {[string match {*u_accumulator.captured*} $end] && [string match {*u_accumulator.u_sram*} $start]} {
    return "accumulator read"
  }
  if {[llength [get_ports -quiet $start]]} {
    return "ports in"
  }
  if {[llength [get_ports -quiet $end]]} {
    return "ports out"
  }
  regsub -all {\[[0-9]+\]} [lindex [split $end {./}] 0] {} unit
  return $unit
}

set worst [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 3.0] {
  set class [path_class $path]
  set slack [get_property $path slack]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
foreach {class entry} [lsort -stride 2 -index {1 0} -real $worst] {
  lassign $entry slack start end
  puts [format "path-classes: %-20s %7.3f ns  %s -> %s" $class $slack $start $end]
}
