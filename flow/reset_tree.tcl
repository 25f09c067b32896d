# The reset port feeds a tree of its own, built from the placed sinks, fixed against repair. A
# repair that is taken back whole would otherwise take the reset tree's share with it.
set reset_block [ord::get_db_block]
set reset_dbu [$reset_block getDbUnitsPerMicron]

# items are {pin x y}; split into count groups along the wider spread, none over the fanout
proc reset_groups {items count} {
  if {$count == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis 2
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    set axis 1
  }
  set items [lsort -real -index $axis $items]
  set total [llength $items]
  set first_count [expr {$count / 2}]
  set first [expr {round(double($total) * $first_count / $count)}]
  set first [expr {max(min($first, $::reset_fanout * $first_count), $total - $::reset_fanout * ($count - $first_count))}]
  concat [reset_groups [lrange $items 0 [expr {$first - 1}]] $first_count] \
    [reset_groups [lrange $items $first end] [expr {$count - $first_count}]]
}

proc reset_buffer {cell pins x y name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / double($::reset_dbu)}] [expr {$y / double($::reset_dbu)}]] \
    -buffer_name $name -net_name $name]
  set name [get_full_name $buffer]
  lappend ::reset_cells $name
  lappend ::reset_nets [get_full_name [get_nets -of_objects [get_pins $name/X]]]
  list [get_pins $name/A] $x $y
}

# buffers that placement put on the reset net leave, and their loads join the port's net
set reset_net [[$reset_block findBTerm $reset_port] getNet]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach iterm [$reset_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set driven [[$inst findITerm X] getNet]
    foreach load [$driven getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $reset_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $driven
    incr removed
    set found 1
    break
  }
}

set reset_cells {}
set reset_nets [list $reset_port]
set items {}
foreach pin [get_pins -of_objects [get_nets $reset_port] -filter "direction == input"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lappend items [list $pin $x $y]
}
set reset_sinks [llength $items]

# levels from the sinks up, each buffer at the middle of what it drives
set level 0
set cell $reset_leaf_cell
while {[llength $items] > 1} {
  set groups [reset_groups $items [expr {([llength $items] + $reset_fanout - 1) / $reset_fanout}]]
  if {[llength $groups] == 1} break
  set items {}
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    lappend items [reset_buffer $cell [lmap item $group {lindex $item 0}] $x $y reset_${level}_$index]
    incr index
  }
  incr level
  set cell $reset_branch_cell
}

# the root stands at the port and is its buffer
set port_box [[lindex [[$reset_block findBTerm $reset_port] getBPins] 0] getBBox]
set core [$reset_block getCoreArea]
set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax])}]
reset_buffer $reset_branch_cell [lmap item $items {lindex $item 0}] $x $y reset_root
incr level

set_dont_touch [get_cells $reset_cells]
set_dont_touch [get_nets $reset_nets]
puts "reset: $removed buffers of placement removed, $reset_port reaches $reset_sinks sinks through $level levels of [llength $reset_cells] buffers"
