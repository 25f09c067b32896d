# The memory test's port registers stand at their SRAM's BIST pins, like the read registers at the
# outputs. Each driver of an A_BIST_* input goes to the middle of the pins that it drives, just
# outside the SRAM edge that holds them: below by $below or above by $above, in database units.
# Tie cells and A_BIST_CLK, which is on the clock net, stay where they are.
proc place_test_registers {below above} {
  set block [ord::get_db_block]
  set placed {}
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set pins [dict create]
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![string match A_BIST_* $pin] || $pin eq "A_BIST_CLK" || $net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        if {[[$driver getMaster] isBlock] || [string match *tie* [[$driver getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend pins $driver $x $y
      }
    }
    dict for {driver points} $pins {
      set xs [lmap {x y} $points { set x }]
      set ys [lmap {x y} $points { set y }]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) < $middle ? [$box yMin] - $below : [$box yMax] + $above}]
      $driver setLocation $x $y
      lappend placed $driver
    }
  }
  return $placed
}
