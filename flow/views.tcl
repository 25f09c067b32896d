set final $build/final
set rules $platform/rcx_patterns.rules

if {[info exists ::env(CORNER)]} {
  extract_parasitics -ext_model_file $rules -for_timing
  write_timing_model -corner $::env(CORNER) -library_name ${block}_$::env(CORNER) $final/${block}_$::env(CORNER).lib
} else {
  extract_parasitics -ext_model_file $rules
  write_def $final/$block.def
  write_verilog $final/$block.v
  write_abstract_lef -bloat_occupied_layers $final/$block.lef
  write_spef $final/$block.spef
  write_sdc $final/$block.sdc
}
