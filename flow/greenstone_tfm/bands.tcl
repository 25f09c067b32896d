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

# Repair and clock buffers belong to no group, and the legalizer would move them out of the
# fence they were put in. Each joins the group of the fence that holds it, and a port buffer
# outside the core joins the fence beside it.
proc join_fences {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lindex [$region getGroups] 0]
  }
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
  puts "bands: $joined new cells joined their fences"
}

# Repair legalizes its cells at the nearest free site outside the fences, which is often in a
# bank corridor against an SRAM corner. Their wires then come up through the corridor mouth and
# turn back. Each group of such cells wired to one another moves to the fence on the one side of
# the row that holds all their other connections, at the median x of these. Groups on clock nets
# or ports, and groups whose nets reach both sides, stay. Only the route stage calls this, so the
# clock tree stands as the clock stage left it.
proc clear_block_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set rows [lsort -unique $rows]
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }

  # free cells that stand in a row of blocks
  set free [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
    set y [lindex [$inst getLocation] 1]
    foreach row $rows {
      if {$y >= [lindex $row 0] && $y < [lindex $row 1]} {
        dict set free $inst $row
        break
      }
    }
  }

  set seen [dict create]
  set moved 0
  dict for {start row} $free {
    if {[dict exists $seen $start]} continue
    dict set seen $start 1
    set members [list $start]
    set points {}
    set anchored 0
    for {set i 0} {$i < [llength $members]} {incr i} {
      set member [lindex $members $i]
      foreach iterm [$member getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
          set anchored 1
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $member} continue
          if {[dict exists $free $inst] && [dict get $free $inst] eq $row} {
            if {![dict exists $seen $inst]} {
              dict set seen $inst 1
              lappend members $inst
            }
          } else {
            lappend points [lrange [$other getAvgXY] 1 2]
          }
        }
      }
    }

    lassign $row bottom top
    set sides [lsort -unique [lmap point $points {expr {[lindex $point 1] < ($bottom + $top) / 2}}]]
    if {$anchored || [llength $sides] != 1} continue
    set below [lindex $sides 0]
    set target ""
    foreach fence $fences {
      lassign $fence - y0 - y1
      if {$below ? $y1 <= $bottom && ($target eq "" || $y1 > [lindex $target 3])
                 : $y0 >= $top && ($target eq "" || $y0 < [lindex $target 1])} {
        set target $fence
      }
    }
    if {$target eq ""} continue

    lassign $target x0 y0 x1 y1 group
    set x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] [expr {[llength $points] / 2}]]
    foreach inst $members {
      set master [$inst getMaster]
      $inst setLocation [expr {min(max($x, $x0), $x1 - [$master getWidth])}] [expr {$below ? $y1 - [$master getHeight] : $y0}]
      $group addInst $inst
      incr moved
    }
  }
  puts "bands: $moved cells left the rows of blocks for the fence beside them"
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
# One at a pin on a block's edge, as hold buffers are put, steps out over that edge instead:
# sent sideways, 130 of them filled the mouth of one partition channel and the router failed.
proc keep_off_blocks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set narrowest [expr {10 * [$block getDbUnitsPerMicron]}]
  set edge_band [expr {round($::block_edge_band * [$block getDbUnitsPerMicron])}]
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

    lassign $over x0 y0 x1 y1
    set height [[$inst getMaster] getHeight]
    if {$y - $y0 < $edge_band && $y0 - $height >= [$core yMin]} {
      $inst setLocation $x [expr {$y0 - $height}]
      incr moved
      continue
    }
    if {$y1 - $y < $edge_band && $y1 + $height <= [$core yMax]} {
      $inst setLocation $x $y1
      incr moved
      continue
    }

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
  join_fences
}
