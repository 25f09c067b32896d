# bands by query: the fences by their regions, the central channel between the two bank rows
proc band_boxes {} {
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set low 0
  set high [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_sram} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }
  set core [$block getCoreArea]
  dict set boxes central [list [$core xMin] $low [$core xMax] $high]
  return $boxes
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# rows of blocks, the two bank rows and the partition row, by their bottom and top
proc block_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  lsort -unique $rows
}

# the fence next to a row of blocks, below or above it, as a box and a group
proc fence_beside {fences bottom top below} {
  set beside ""
  foreach {box group} $fences {
    lassign $box - y0 - y1
    if {$below ? $y1 <= $bottom && ($beside eq "" || $y1 > [lindex $beside 0 3])
               : $y0 >= $top && ($beside eq "" || $y0 < [lindex $beside 0 1])} {
      set beside [list $box $group]
    }
  }
  return $beside
}

# No fence covers the rows of blocks, and repair legalized buffers of block pins and tie cells
# into their corridors and channels, up to 800 um from their pins. Their wires turned back
# through the corridor mouths. Each cluster of such cells that are wired to each other moves to
# the fence on the side of the row where all its other connections lie, at their median x.
# Clusters that cross a row or drive a port or a clock stay where they are.
proc leave_rows {fences} {
  set rows [block_rows]
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    foreach row $rows {
      lassign $row bottom top
      if {$y >= $bottom && $y < $top} {
        dict set free $inst $row
      }
    }
  }

  set seen [dict create]
  set moved 0
  dict for {start row} $free {
    if {[dict exists $seen $start]} continue
    dict set seen $start 1
    set cluster [list $start]
    set outside {}
    set stays 0
    for {set i 0} {$i < [llength $cluster]} {incr i} {
      foreach iterm [[lindex $cluster $i] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
          set stays 1
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {[dict exists $free $inst] && [dict get $free $inst] eq $row} {
            if {![dict exists $seen $inst]} {
              dict set seen $inst 1
              lappend cluster $inst
            }
          } else {
            lappend outside [lrange [$other getAvgXY] 1 2]
          }
        }
      }
    }

    lassign $row bottom top
    set sides [lsort -unique [lmap point $outside {expr {[lindex $point 1] < ($bottom + $top) / 2}}]]
    if {$stays || [llength $sides] != 1} continue
    set beside [fence_beside $fences $bottom $top $sides]
    if {$beside eq ""} continue
    lassign [lindex $beside 0] - y0 - y1
    set x [lindex [lsort -integer -index 0 $outside] [expr {[llength $outside] / 2}] 0]
    foreach inst $cluster {
      $inst setLocation $x [expr {$sides ? $y1 - [[$inst getMaster] getHeight] : $y0}]
      incr moved
    }
  }
  return $moved
}

# group of the fence that a pin belongs to: the fence that holds it, or for a pin of a block
# the fence beside the block's row on the pin's side
proc pin_group {fences rows x y} {
  foreach row $rows {
    lassign $row bottom top
    if {$y >= $bottom && $y < $top} {
      return [lindex [fence_beside $fences $bottom $top [expr {$y < ($bottom + $top) / 2}]] 1]
    }
  }
  set nearest ""
  foreach {box group} $fences {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($y0 - $y, $y - $y1, 0)}]
    if {$x >= $x0 && $x < $x1 && ($nearest eq "" || $distance < $least)} {
      set nearest $group
      set least $distance
    }
  }
  return $nearest
}

# A buffer, inverter or delay cell whose own fence holds none of its input and loads moves to
# the fence that holds most of them, at the median of their places. Repair put scan enable and
# reset buffers of the central channel into the crossbar channel, so that both their nets
# crossed the upper bank row and back.
proc return_buffers {fences} {
  set rows [block_rows]
  set boxes [dict create]
  foreach {box group} $fences {
    dict set boxes $group $box
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$inst isFixed]} continue
    set pins 0
    set targets {}
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
        set pins 0
        break
      }
      incr pins
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [$other getAvgXY] - x y
        lappend targets [pin_group $fences $rows $x $y]
        lappend xs $x
        lappend ys $y
      }
    }
    if {$pins != 2 || $group in $targets} continue
    set counts [dict create]
    foreach target $targets {
      dict incr counts $target
    }
    set target [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    if {$target eq ""} continue
    lassign [dict get $boxes $target] x0 y0 x1 y1
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setLocation [expr {min(max($x, $x0), $x1 - 1)}] [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
    $group removeInst $inst
    $target addInst $inst
    incr moved
  }
  return $moved
}

# Repair and clock buffers belong to no group, and the legalizer would move them out of the
# fence they were put in. Each joins the group of the fence that holds it, and a port buffer
# outside the core joins the fence beside it. Cells move out of the rows of blocks and back to
# their fences only where a legalization follows, which "in_place" denies.
proc join_fences {{mode move}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lindex [$region getGroups] 0]
  }
  set moved [expr {$mode eq "move" ? [leave_rows $fences] : 0}]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    foreach {box group} $fences {
      if {[inside $box $x $y]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "bands: $joined new cells joined their fences, $moved of them from the rows of blocks"
  if {$mode eq "move"} {
    puts "bands: [return_buffers $fences] buffers returned to the fence of their connections"
  }
}

# density of each band: the cells that stand in it over its area
proc report_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [band_boxes]
  set area [dict map {band box} $boxes {expr 0.0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {band band_box} $boxes {
      if {[inside $band_box $x $y]} {
        dict set area $band [expr {[dict get $area $band] + [$master getWidth] * double([$master getHeight])}]
        break
      }
    }
  }
  dict for {band box} $boxes {
    lassign $box x0 y0 x1 y1
    set cells [expr {[dict get $area $band] / $dbu / $dbu}]
    set band_area [expr {($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}]
    puts [format "bands: %-9s cells %9.0f um2 over %9.0f um2, density %.1f%%" $band $cells $band_area [expr {100 * $cells / $band_area}]]
  }
}

# Repair buffers follow the straight line of their net, which can lie over a partition or an
# SRAM, and the legalizer then takes them far away. A buffer over a block moves sideways to the
# middle of the nearest gap between the blocks of its row, where its wire has to pass anyway.
proc keep_off_blocks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set narrowest [expr {10 * [$block getDbUnitsPerMicron]}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set over {}
    foreach box $blocks {
      if {[inside $box $x $y]} {
        set over $box
        break
      }
    }
    if {$over eq ""} continue

    # gaps between the blocks that share this row, core edges included
    lassign $over - row_bottom - row_top
    set edges [list [$core xMin] [$core xMin]]
    foreach box [lsort -integer -index 0 $blocks] {
      lassign $box x0 y0 x1 y1
      if {$y0 < $row_top && $y1 > $row_bottom} {
        lappend edges $x0 $x1
      }
    }
    lappend edges [$core xMax] [$core xMax]
    set best ""
    foreach {gap_start gap_end} [lrange $edges 1 end-1] {
      if {$gap_end - $gap_start < $narrowest} continue
      set middle [expr {($gap_start + $gap_end) / 2}]
      if {$best eq "" || abs($middle - $x) < abs($best - $x)} {
        set best $middle
      }
    }
    if {$best ne ""} {
      $inst setLocation $best $y
      incr moved
    }
  }
  puts "bands: $moved buffers moved off the blocks"
}
