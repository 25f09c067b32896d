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

# pins: readout on the north edge east of the SRAM, crossbar and control on the south edge
set die_width [lindex $die_area 2]
set die_middle [expr {$die_width / 2}]
set readout_start [expr {$memory_x + $memory_width + $macro_halo}]
set readout [get_ports {out_valid out_data* out_last out_credit read_start}]
set_io_pin_constraint -pin_names $readout -region top:$readout_start-[expr {$die_width - $pin_corner_keepout}]

set lanes [expr {[llength [get_ports bank_addr*]] / 8}]
set half [expr {$lanes / 2}]
set control_start [expr {$die_middle - 54}]
set control_end [expr {$die_middle + 54}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names bank_addr\[[expr {8 * $lane + $bit}]\]
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names bank_data\[[expr {32 * $lane + $bit}]\]
  }
  if {$lane < $half} {
    set region bottom:$pin_corner_keepout-$control_start
  } else {
    set region bottom:$control_end-[expr {$die_width - $pin_corner_keepout}]
  }
  set_io_pin_constraint -pin_names [get_ports $names] -region $region
  set_io_pin_constraint -pin_names [get_ports $names] -group -order
}
set control [get_ports {rst_n test_mode scan_en scan_in* scan_out* column_id* cfg_* pass_*}]
set_io_pin_constraint -pin_names $control -region bottom:$control_start-$control_end

# clock pin at the middle of the south edge
place_pin -pin_name clk -layer Metal4 -location [list $die_middle [expr {[lindex $clock_pin_size 1] / 2}]] -pin_size $clock_pin_size

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $pin_corner_keepout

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
