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

# A_BIST_CLK stays off the tree builder's sinks, so that the builder sees each SRAM once, as it
# did before the memory test, and joins A_CLK's net once the tree stands. The two pins lie 1.5 um
# apart, so they share A_CLK's leaf and no skew between them can give an edge when A_BIST_EN
# switches the macro's clock.
proc free_test_clock_pins {} {
  set freed {}
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set iterm [$sram findITerm A_BIST_CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    $iterm disconnect
    lappend freed $sram
  }
  return $freed
}

proc tie_test_clock_pins {srams} {
  foreach sram $srams {
    [$sram findITerm A_BIST_CLK] connect [[$sram findITerm A_CLK] getNet]
  }
  puts "clock: A_BIST_CLK of [llength $srams] SRAMs on the net of their A_CLK"
}
