set final $build/final

# each corner's view is timed on sign-off's extraction with its capacitance scale
if {[info exists ::env(CORNER)]} {
  read_scaled_parasitics $final/$block.spef $::env(CORNER)
  write_timing_model -corner $::env(CORNER) -library_name ${block}_$::env(CORNER) $final/${block}_$::env(CORNER).lib
} else {
  write_def $final/$block.def
  write_verilog $final/$block.v
  write_abstract_lef -bloat_occupied_layers $final/$block.lef
  write_sdc $final/$block.sdc
}
