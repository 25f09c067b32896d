set db [ord::get_db]
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

proc to_um {value} {
  expr {$value / double($::dbu)}
}

proc snap {value pitch {mode round}} {
  set steps [expr {$value / $pitch}]
  if {$mode eq "floor"} {
    set steps [expr {floor($steps + 1e-9)}]
  } else {
    set steps [expr {round($steps)}]
  }
  expr {$steps * $pitch}
}

proc masters_named {name} {
  set found {}
  foreach inst [$::block_db getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [to_um [$site_master getWidth]]
set row_height [to_um [$site_master getHeight]]

# macros found by master; banks are numbered by the generate index of their wrapper
set partition_names [lsort -dictionary [lmap inst [masters_named $partition] {$inst getName}]]
set partitions [lmap name $partition_names {$block_db findInst $name}]
if {[llength $partitions] != 4} {
  fail "expected four partitions, found [llength $partitions]"
}
set partition_width [to_um [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [to_um [[[lindex $partitions 0] getMaster] getHeight]]

set banks [dict create]
foreach inst [masters_named $bank_sram] {
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    fail "bank SRAM [$inst getName] has no bank index"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 16} {
  fail "expected sixteen bank SRAMs, found [dict size $banks]"
}
set sram_width [to_um [[[dict get $banks 0] getMaster] getWidth]]
set sram_height [to_um [[[dict get $banks 0] getMaster] getHeight]]

# core: four partitions and three channels wide, the bands high
set margin_x [snap $margin $site_width]
set margin_y [snap $margin $row_height]
set channel [snap $partition_channel $site_width floor]
set core_width [expr {4 * $partition_width + 3 * $channel}]

set band_box [dict create]
set y $margin_y
foreach {band height} $bands {
  set rows [expr {round($height / $row_height)}]
  if {$band eq "partitions"} {
    set rows [expr {int(ceil($partition_height / $row_height - 1e-9))}]
  } elseif {$band in {upper_banks lower_banks}} {
    set rows [expr {max($rows, int(ceil($sram_height / $row_height)))}]
  }
  set top [expr {$y + $rows * $row_height}]
  dict set band_box $band [list $margin_x $y [expr {$margin_x + $core_width}] $top]
  set y $top
}
set core_height [expr {$y - $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid rather than the layer pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# partition row, west to east, with plain channels between
lassign [dict get $band_box partitions] - partition_y
set x $margin_x
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $channel}]
}

# Bank group k (banks 4k to 4k+3) lies under partition k as two pairs, 4k and 4k+1 in the upper
# row and 4k+2 and 4k+3 in the lower row, pins facing the central channel. Corridors free of SRAM
# remain between the pairs and at the row ends, where they are narrower by end_corridor_share.
set pair_width [expr {2 * $sram_width + $bank_gap}]
set corridor [snap [expr {($core_width - 4 * $pair_width) / (3 + 2 * $end_corridor_share)}] $site_width floor]
set end_corridor [snap [expr {($core_width - 4 * $pair_width - 3 * $corridor) / 2.0}] $site_width floor]
lassign [dict get $band_box upper_banks] - upper_y
lassign [dict get $band_box lower_banks] - - - lower_top
dict for {index inst} $banks {
  set group [expr {$index / 4}]
  set member [expr {$index % 4}]
  set x [expr {$margin_x + $end_corridor + $group * ($pair_width + $corridor) + ($member % 2) * ($sram_width + $bank_gap)}]
  if {$member < 2} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$lower_top - $sram_height}]] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Soft blockages keep global placement out of the partition channels and the bank corridors,
# which the crossbar's vertical wires need, and off the corridors' mouths in the channels beside
# them, where these wires meet the SRAM pins; repair buffers may still be legalized there.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block_db [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $blockage setSoft
}

lassign [dict get $band_box partitions] - y0 - y1
for {set p 1} {$p < 4} {incr p} {
  set x1 [expr {$margin_x + $p * ($partition_width + $channel)}]
  soft_blockage [expr {$x1 - $channel}] $y0 $x1 $y1
}
foreach row {upper_banks lower_banks} {
  lassign [dict get $band_box $row] x0 y0 core_right y1
  set y0 [expr {$y0 - $corridor_mouth}]
  set y1 [expr {$y1 + $corridor_mouth}]
  soft_blockage $x0 $y0 [expr {$x0 + $end_corridor}] $y1
  for {set group 1} {$group <= 4} {incr group} {
    set start [expr {$x0 + $end_corridor + $group * $pair_width + ($group - 1) * $corridor}]
    set end [expr {$group < 4 ? $start + $corridor : $core_right}]
    soft_blockage $start $y0 $end $y1
  }
}

# Every pin stands where release 1.2 put it, since the chip takes the top's LEF as it was handed
# off: sample bus and reset south with the clock in the middle, host north over the middle
# partition channel, image stream north, markers west and test pins east.
source flow/greenstone_tfm/pins.tcl

# Synthesis buffers go before placement, which buffers again from the cells' places. Each tie
# load then gets its own tie cell, so that no constant net spans the die to be buffered.
remove_buffers
repair_tie_fanout
source flow/scan_swap.tcl

# Every band is a fence, so that no cell strays over the partitions. The central channel takes
# what the other bands leave, among it the glue logic that synthesis left at the top. The
# channels and corridors stay free of fences for the buffers of the long runs. The register
# file lies in the crossbar channel rather than the north strip: its configuration and status
# reach the sequencer and alignment state over about 900 nets, which the partition channels
# cannot carry, while the APB port needs under 100.
set fence_members {
  north {u_image_out.* u_reset_image.*}
  crossbar {u_apb_regs.* u_reset_apb.* u_reset_regs.* u_sequencer.* u_reset_sequencer.* u_xbar.request* u_xbar.delivered* g_part_reset* u_mbist.*}
  capture {u_capture.* u_reset_capture.*}
  central {*}
}
set groups [dict create]
dict for {band patterns} $fence_members {
  lassign [dict get $band_box $band] x0 y0 x1 y1
  set region [odb::dbRegion_create $block_db $band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  dict set groups $band [odb::dbGroup_create $region $band]
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set macro_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    continue
  }
  dict for {band patterns} $fence_members {
    if {[matches $patterns [$inst getName]]} {
      [dict get $groups $band] addInst $inst
      break
    }
  }
}

# Glue that synthesis left at the top joins the band of most of the cells that it connects to,
# so that logic between two units of the crossbar channel does not wait across the upper bank
# row, whose corridors the crossbar fills. Wide nets such as resets and enables cast no vote.
proc band_votes {inst} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $::glue_net_limit} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {[$other getInst] ne $inst && $group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  return $votes
}

set moved 0
for {set round 0} {$round < $glue_rounds} {incr round} {
  foreach inst [$block_db getInsts] {
    if {[string first . [$inst getName]] >= 0 || [[$inst getMaster] isBlock]} continue
    set votes [band_votes $inst]
    if {![dict size $votes]} continue
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] ne $best} {
      $group removeInst $inst
      [dict get $groups $best] addInst $inst
      incr moved
    }
  }
}
puts "floorplan: $moved moves of top-level glue to the band of its neighbours"

# A unit's reset stage stands in its unit's band, and so does the bypass mux behind it, which
# drives the unit's reset tree. The mux's other inputs are die-wide nets and would vote it away.
set moved 0
foreach reset_stage [$block_db getInsts] {
  if {![string match {u_reset_*.stage*} [$reset_stage getName]] && ![string match {g_part_reset*.stage*} [$reset_stage getName]]} continue
  set group [$reset_stage getGroup]
  foreach iterm [$reset_stage getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $reset_stage || [string first . [$inst getName]] >= 0 || [$inst getGroup] eq $group} continue
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $group addInst $inst
      incr moved
    }
  }
}
puts "floorplan: $moved reset bypass muxes joined the band of their reset stage"

# starting utilization by band, the scan netlist's cells over the band's rows
set band_cells [dict map {band patterns} $fence_members {expr 0.0}]
dict for {band group} $groups {
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    dict set band_cells $band [expr {[dict get $band_cells $band] + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, partition channels %.2f um, bank corridors %.2f um, %.2f um at the row ends" \
  $die_width $die_height $core_width $core_height $channel $corridor $end_corridor]
foreach {band height} $bands {
  lassign [dict get $band_box $band] x0 y0 x1 y1
  set line [format "floorplan: %-12s y %8.2f to %8.2f, %7.2f um high" $band $y0 $y1 [expr {$y1 - $y0}]]
  if {[dict exists $band_cells $band]} {
    set cells [dict get $band_cells $band]
    append line [format ", cells %9.0f um2, utilization %.1f%%" $cells [expr {100 * $cells / (($x1 - $x0) * ($y1 - $y0))}]]
  }
  puts $line
}
set logic_area [tcl::mathop::+ {*}[dict values $band_cells]]
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2, core %.0f um2" $logic_area $macro_area [expr {$core_width * $core_height}]]

check_macros $macro_orientations
