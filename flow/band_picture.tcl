foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set partition tfm_partition

# band heights from the fences, the bank rows and the partition row, south to north
set bands {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend bands [list [$region getName] [$box yMin] [$box yMax]]
}
foreach {name master orient} [list lower_banks $bank_sram MX upper_banks $bank_sram R0 partitions $partition R0] {
  set low ""
  set high ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orient} continue
    set box [$inst getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  if {$low eq ""} {
    puts "PICTURE-FAIL no $master at $orient for the band $name"
    exit 1
  }
  lappend bands [list $name $low $high]
}
set bands [lsort -integer -index 1 $bands]

# A highlight group for each band, both bank rows in one, and the memory test's cells in red
# whatever their band, since the crossbar channel's magenta and the central channel's cyan
# surround them. The SRAMs come last.
set colour {capture 0 lower_banks 1 upper_banks 1 central 2 crossbar 3 north 5 partitions 6}
set test_group 4
set sram_group 7
foreach band $bands {
  if {![dict exists $colour [lindex $band 0]]} {
    puts "PICTURE-FAIL no highlight group for the band [lindex $band 0]"
    exit 1
  }
}

# The partition's abstract hides its SRAM, so the picture alone places a copy of it in each partition,
# where the partition's own DEF has it.
set stream [open $::env(PICTURE_PARTITION_DEF)]
set partition_def [read $stream]
close $stream
if {![regexp {\n\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s} $partition_def -> sram_name sram_master sram_x sram_y]} {
  puts "PICTURE-FAIL no SRAM at orientation N in $::env(PICTURE_PARTITION_DEF)"
  exit 1
}
set sram_units [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $partition_def] 1]
set sram_master [[ord::get_db] findMaster $sram_master]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  if {[$inst getOrient] ne "R0"} {
    puts "PICTURE-FAIL [$inst getName] is [$inst getOrient]; the SRAM copy is placed for R0 alone"
    exit 1
  }
  lassign [$inst getLocation] x y
  set copy [odb::dbInst_create $block $sram_master "[$inst getName]/$sram_name"]
  $copy setLocation [expr {$x + $sram_x * $dbu / $sram_units}] [expr {$y + $sram_y * $dbu / $sram_units}]
  $copy setPlacementStatus FIRM
}

# Cells above the core edges, such as port buffers, go to the band nearest them.
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $bank_sram || $master eq $sram_master} {
    gui::highlight_inst [$inst getName] $sram_group
    continue
  }
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
  set name [$inst getName]
  if {[string match u_mbist.* $name] || [string match *.bist_* $name]} {
    gui::highlight_inst $name $test_group
    dict incr counts memory_test
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance ""
  foreach band $bands {
    lassign $band name low high
    set off [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance eq "" || $off < $distance} {
      set nearest $name
      set distance $off
    }
  }
  gui::highlight_inst [$inst getName] [dict get $colour $nearest]
  dict incr counts $nearest
}
foreach band $bands {
  set name [lindex $band 0]
  puts [format "picture: %-12s %6d cells, highlight group %d" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] [dict get $colour $name]]
}
set test_cells [expr {[dict exists $counts memory_test] ? [dict get $counts memory_test] : 0}]
puts [format "picture: %-12s %6d cells, highlight group %d" memory_test $test_cells $test_group]
if {!$test_cells} {
  puts "PICTURE-FAIL no cell of the memory test found"
  exit 1
}

# band names beside the die's east edge
set die [$block getDieArea]
set east [expr {[$die xMax] / double($dbu)}]
set titles {
  capture "capture strip" lower_banks "lower bank row" central "central channel" upper_banks "upper bank row"
  crossbar "crossbar channel" partitions "partition row" north "north strip"
}
set north [expr {[$die yMax] / double($dbu)}]
set label_y [expr {$north + 40}]
foreach band [lreverse $bands] {
  lassign $band name low high
  set label_y [expr {min(($low + $high) / 2.0 / $dbu, $label_y - 90)}]
  gui::add_label [expr {$east + 360}] $label_y [dict get $titles $name]
}
gui::add_label [expr {$east + 360}] -130 "memory test: red"

# cells and blocks alone: no routing, supply straps or pins
set area [list 0 -170 [expr {$east + 720}] $north]
save_image -area $area -width $::env(PICTURE_WIDTH) -display_option {Layers/* false} \
  -display_option {{Shape Types/Pins} false} $::env(PICTURE)
exit
