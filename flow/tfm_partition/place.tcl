set_routing_layers -signal $routing_layers -clock $routing_layers

# a first placement gives the scan flops their places for stitching
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl

# The accumulator's read registers sit at their SRAM output pins, which drive 64 fF at most. Left
# to placement they gathered by the adder, up to 470 um from their pins, and one read pin went over
# its limit at sign-off. Each is put just outside the halo, legalized and fixed.
set block_db [ord::get_db_block]
set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * [$block_db getDbUnitsPerMicron])}]
set read_registers {}
foreach memory [$block_db getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set box [$memory getBBox]
  foreach iterm [$memory getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set flop [$load getInst]
      $flop setLocation $x [expr {[$box yMin] - $halo - $row_height}]
      lappend read_registers $flop
    }
  }
}
source flow/test_registers.tcl
set test_registers [place_test_registers [expr {$halo + 2 * $row_height}] [expr {$halo + $row_height}]]
detailed_placement
foreach flop [concat $read_registers $test_registers] {
  $flop setPlacementStatus FIRM
}
puts "place: [llength $read_registers] read registers and [llength $test_registers] memory test drivers fixed at their SRAM pins"

global_placement -timing_driven -routability_driven -density $place_density
source flow/spares.tcl
source flow/reset_tree.tcl

estimate_parasitics -placement
buffer_ports
repair_design
global_connect
detailed_placement
check_placement -verbose -report_file_name [stage_report placement]

estimate_parasitics -placement
report_stage_timing
check_constrained
check_macros $macro_orientations
check_supplies {VDD VSS}
