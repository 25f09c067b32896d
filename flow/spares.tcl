# spare cells for metal-only ECOs, in clusters of one cell of each kind, inputs tied low
set spare_block [ord::get_db_block]
set spare_core [$spare_block getCoreArea]
set spare_reach [expr {round($spare_radius * [$spare_block getDbUnitsPerMicron])}]
set spare_site [[lindex [$spare_block getRows] 0] getSite]
set spare_row [$spare_site getHeight]

# IHP's Liberty limits every output to a fanout of 8, tie cells included
set spare_tie sg13g2_tielo
set spare_tie_loads 8

# flops and their centres
set flop_count 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  set box [$inst getBBox]
  set flop_x($flop_count) [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop_y($flop_count) [expr {([$box yMin] + [$box yMax]) / 2}]
  set flop_inst($flop_count) $inst
  incr flop_count
}

# cluster template: each tie cell stands just before the first spare it feeds
set input_count 0
foreach {kind cell} $spare_kinds {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell for $kind"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr input_count
    }
  }
}
set tie_count [expr {($input_count + $spare_tie_loads - 1) / $spare_tie_loads}]
set tie_share [expr {($input_count + $tie_count - 1) / $tie_count}]
set template {}
set tie_pins {}
set pin_index 0
foreach {kind cell} $spare_kinds {
  foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    set tie [expr {$pin_index / $tie_share}]
    if {$pin_index % $tie_share == 0} {
      lappend template tie_$tie $spare_tie
    }
    lappend tie_pins $tie $kind [$mterm getName]
    incr pin_index
  }
  lappend template $kind $cell
}

# two rows centred on the flop, the second above it
set template_width 0
foreach {name cell} $template {
  incr template_width [[[ord::get_db] findMaster $cell] getWidth]
}
set offsets {}
set row 0
set x 0
foreach {name cell} $template {
  set width [[[ord::get_db] findMaster $cell] getWidth]
  if {$row == 0 && 2 * ($x + $width / 2) > $template_width} {
    set row_width($row) $x
    set row 1
    set x 0
  }
  lappend offsets $name [list $x $row $width]
  incr x $width
}
set row_width($row) $x
set extent 0.0
dict for {name offset} $offsets {
  lassign $offset x row width
  set dx [expr {$x + $width / 2 - $row_width($row) / 2}]
  set extent [expr {max($extent, hypot($dx, $row * $spare_row))}]
}

# flops in square bins, so that a search looks at the nine around a point only
set bin_size [expr {$spare_reach + round($extent) + 1}]
for {set id 0} {$id < $flop_count} {incr id} {
  lappend bins([expr {$flop_x($id) / $bin_size}],[expr {$flop_y($id) / $bin_size}]) $id
}

proc flops_near {x y distance} {
  set found {}
  set column [expr {$x / $::bin_size}]
  set row [expr {$y / $::bin_size}]
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      if {![info exists ::bins([expr {$column + $i}],[expr {$row + $j}])]} continue
      foreach id $::bins([expr {$column + $i}],[expr {$row + $j}]) {
        if {hypot($::flop_x($id) - $x, $::flop_y($id) - $y) <= $distance} {
          lappend found $id
        }
      }
    }
  }
  return $found
}

# sweep from south to north in strips one radius high, west to east in each
set order {}
for {set id 0} {$id < $flop_count} {incr id} {
  lappend order [list [expr {($flop_y($id) - [$spare_core yMin]) / $spare_reach}] $flop_x($id) $id]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $entry 2}]

# Clusters cover flops, not area. The first flop without a cover in the sweep seeds a cluster,
# which stands at the uncovered flop nearest the middle of those within the radius of the seed,
# less the cluster's own extent. A flop counts as covered only when every cell of the cluster
# lies within the radius.
set seed_reach [expr {$spare_reach - $extent}]
set clusters 0
set tie_nets {}
foreach seed $order {
  if {[info exists covered($seed)]} continue
  set near [lmap id [flops_near $flop_x($seed) $flop_y($seed) $seed_reach] {
    if {[info exists covered($id)]} continue
    set id
  }]
  set middle_x [expr {[tcl::mathop::+ {*}[lmap id $near {set flop_x($id)}]] / double([llength $near])}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap id $near {set flop_y($id)}]] / double([llength $near])}]
  set anchor [lindex [lsort -real -index 1 [lmap id $near {
    list $id [expr {hypot($flop_x($id) - $middle_x, $flop_y($id) - $middle_y)}]
  }]] 0 0]

  # cells stay inside the anchor's fence, or the core where it has none
  set group [$flop_inst($anchor) getGroup]
  set bounds $spare_core
  if {$group ne "NULL"} {
    set bounds [lindex [[$group getRegion] getBoundaries] 0]
  }
  lassign [$flop_inst($anchor) getLocation] - anchor_y
  set rows [list $anchor_y [expr {$anchor_y + $spare_row}]]
  if {[lindex $rows 1] + $spare_row > [$bounds yMax]} {
    lset rows 1 [expr {$anchor_y - $spare_row}]
  }

  set cluster [incr clusters]
  set centres {}
  dict for {name offset} $offsets {
    lassign $offset x row width
    set x [expr {$flop_x($anchor) + $x - $row_width($row) / 2}]
    set x [expr {[$spare_core xMin] + round(double($x - [$spare_core xMin]) / [$spare_site getWidth]) * [$spare_site getWidth]}]
    set x [expr {min(max($x, [$bounds xMin]), [$bounds xMax] - $width)}]
    set y [lindex $rows $row]
    set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster [dict get $template $name]] spare_${cluster}_$name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    set spare_cell($name) $inst
    if {![string match tie_* $name]} {
      lappend centres [expr {$x + $width / 2}] [expr {$y + $spare_row / 2}]
    }
  }

  # tie nets
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set net [odb::dbNet_create $spare_block spare_${cluster}_low_$tie]
    foreach iterm [$spare_cell(tie_$tie) getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set tie_net($tie) $net
    lappend tie_nets [$net getName]
  }
  foreach {tie kind pin} $tie_pins {
    [$spare_cell($kind) findITerm $pin] connect $tie_net($tie)
  }

  # flops within the radius of every cell of the cluster
  set covered($seed) 1
  foreach id [flops_near $flop_x($anchor) $flop_y($anchor) [expr {$spare_reach + $extent}]] {
    set inside 1
    foreach {x y} $centres {
      if {hypot($flop_x($id) - $x, $flop_y($id) - $y) > $spare_reach} {
        set inside 0
        break
      }
    }
    if {$inside} {
      set covered($id) 1
    }
  }
}

# Spare gates, their tie cells and tie nets are kept from repair, which would otherwise remove
# or share the ties. Spare flops stay free, because the tree builder stops at a flop that it
# must not touch. Their clock pins are tied low, so the builder sees no sink there.
set kept {}
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    lappend kept [$inst getName]
  }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $tie_nets]

puts [format "spares: %d clusters of %d cells and %d tie cells, %d cells, for %d flops" \
  $clusters [expr {[llength $spare_kinds] / 2}] $tie_count [expr {$clusters * [dict size $offsets]}] $flop_count]
