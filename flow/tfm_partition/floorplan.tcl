initialize_floorplan -site $site -die_area $die_area -core_area $core_area

# tracks on the cell grid rather than the layer pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# accumulator SRAM on the north edge, flush west, pins facing south into the logic
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set dbu [$block_db getDbUnitsPerMicron]
set macros [lmap inst [$block_db getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {[llength $macros] != 1} {
  fail "expected one SRAM, found [llength $macros]"
}
set memory [lindex $macros 0]
set memory_height [expr {[[$memory getMaster] getHeight] / double($dbu)}]
set memory_width [expr {[[$memory getMaster] getWidth] / double($dbu)}]
set memory_x [expr {[$core xMin] / double($dbu)}]
set memory_y [expr {[$core yMax] / double($dbu) - $memory_height}]
place_macro -macro_name [$memory getName] -location [list $memory_x $memory_y] -orientation R0 -exact
$memory setPlacementStatus FIRM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Every pin stands where release 1.2 put it, since the top and the chip take the partition's LEF
# as it was handed off: readout on the north edge east of the SRAM, crossbar, control and clock on
# the south edge.
source flow/tfm_partition/pins.tcl

# the memory test's pins, new in release 2.0, beside the pass control pins on the south edge
foreach {pin x} {mbist_start 488.160 mbist_busy 488.640 mbist_fail 489.120} {
  place_pin -pin_name $pin -layer Metal4 -location [list $x 0.360] -pin_size {0.200 0.720}
}

source flow/scan_swap.tcl

# starting utilization of the scan netlist
set cell_area 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core_um2 [expr {[$core dx] * double([$core dy])}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {100 * $cell_area / $core_um2}]]

check_macros $macro_orientations
