# Diagnosis on the routed top: the earliest, mean and latest clk sink at the slow corner on
# sign-off's extraction, first as laid out and then with each stage of the clk delay line given
# each size in turn. Run by 'make line-stage-sizes'; prints one line per trial.
set block greenstone_tfm
set stage views
set build build/$block
source flow/lib.tcl
source flow/$block/setup.tcl
# the constraints as the ECO stage reads them, and scaled parasitics under names of their own
set stage line_sizes
read_constraints 1
source flow/$block/sinks.tcl
read_scaled_parasitics $build/reports/eco.extracted.spef {slow fast}
unset_timing_derate

proc arrivals {} {
  format "%.4f %.4f %.4f" {*}[lrange [latency_summary clk] 0 2]
}

puts "line-sizes: as laid out: [arrivals]"
foreach inst [line_stages clk] {
  set before [[$inst getMaster] getName]
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    if {$cell eq $before} continue
    swap_stage $inst $cell
    puts "line-sizes: [$inst getName] $before to $cell: [arrivals]"
  }
  swap_stage $inst $before
}
