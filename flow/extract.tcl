# The router's own extraction reads 4% more wire capacitance than sign-off's, and up to 15% more
# on long clock nets, so the hand-off parasitics come from OpenROAD's, as sign-off's do.
source flow/lib.tcl

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {cut ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
