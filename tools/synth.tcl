foreach word $argv {
  regexp {^([a-z_]+)=(.*)$} $word -> key value
  set arg($key) $value
}
foreach {key value} {macros {} blackboxes {} resets {} threads 4} {
  if {![info exists arg($key)]} { set arg($key) $value }
}
set top $arg(top)
set out $arg(out)
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $arg(threads)

# libraries, cells first because they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $arg(macros) {
  read_liberty [lindex $macro 0]
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $arg(macros) {
  read_lef -library [lindex $macro 1]
}

# cells kept for layout or never wanted in logic
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# registers stay as written, so the register-level checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $arg(resets)]} {
  set_reset_inputs $arg(resets)
}

# unit hierarchy kept only for naming, logic still crosses it
set_keep_hierarchy -all -across

read_rtl -top $top -ignore_assertions {*}[concat {*}[lmap blackbox $arg(blackboxes) {list -blackbox $blackbox}]] {*}$arg(files)
# the SDC reads the core clock's period from PERIOD, the layout's grade
if {[info exists arg(period)] && $arg(period) ne ""} {
  set ::PERIOD $arg(period)
}
read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -stages $out/stages
write_hints $out/hints

write_netlist -flat -paths $out/$top.v
report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 20
