add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid: rails and TopMetal1 straps over the top's own rows, and TopMetal2 straps across the
# whole die. The TopMetal2 straps run out to the west and east edges, where the supply is fed,
# and are the block's supply pins. Metal5 straps between the rails blocked the rails' via stacks
# to TopMetal1 (PDN-0179), so Metal5 carries supply only over the banks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
lassign $strap_topmetal1 width pitch offset
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset
lassign $strap_topmetal2 width pitch offset
add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps over each bank SRAM cross its upright Metal4 supply pins
define_pdn_grid -name banks -macro -cells $bank_sram -halo 0 -grid_over_boundary
lassign $strap_memory width pitch offset
add_pdn_stripe -grid banks -layer Metal5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# the partitions' TopMetal1 straps are their supply pins, joined from the TopMetal2 straps above
define_pdn_grid -name partitions -macro -cells $partition -halo 0 -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# The grid builder adds a VDD strap across the north band, whose straps meet no other VDD strap
# there, and stops it at the core's edge. It runs out to both die edges like the others, with a
# pin shape at each end, so that the chip can feed it.
set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set pin_end [expr {2 * [$block_db getDbUnitsPerMicron]}]
foreach net {VDD VSS} {
  set net_db [$block_db findNet $net]
  set short {}
  foreach swire [$net_db getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
        lappend short [list $swire $wire]
      }
    }
  }
  foreach pair $short {
    lassign $pair swire wire
    set layer [$wire getTechLayer]
    set y0 [$wire yMin]
    set y1 [$wire yMax]
    odb::dbSBox_destroy $wire
    odb::dbSBox_create $swire $layer [$die xMin] $y0 [$die xMax] $y1 STRIPE
    foreach x [list [$die xMin] [expr {[$die xMax] - $pin_end}]] {
      set pin [odb::dbBPin_create [lindex [$net_db getBTerms] 0]]
      odb::dbBox_create $pin $layer $x $y0 [expr {$x + $pin_end}] $y1
      $pin setPlacementStatus FIRM
    }
    puts [format "pdn: %s strap at y = %.2f runs to both die edges" $net [expr {($y0 + $y1) / 2.0 / [$block_db getDbUnitsPerMicron]}]]
  }
}

check_supplies {VDD VSS} -floorplanning

# feed points at both ends of every TopMetal2 strap, in the form of the sign-off's power sources
set dbu [$block_db getDbUnitsPerMicron]
set sources [open [stage_report sources] w]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block_db findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      set inset [expr {[$wire getDY] / 2.0 / $dbu}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {[$wire xMin] / double($dbu) + $inset}] $y]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {[$wire xMax] / double($dbu) - $inset}] $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "pdn: $net fed at [llength $points] points on TopMetal2"
}
close $sources
