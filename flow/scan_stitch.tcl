# chains are cut from one serpentine walk over the core, so each chain keeps to its own area
set block_db [ord::get_db_block]
set db [ord::get_db]

proc flop_clock {flop} {
  set pin [get_pins [string map {[ \\[ ] \\]} [$flop getName]]/CLK]
  get_full_name [get_property $pin clocks]
}

proc scan_flops {block clock} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[flop_clock $inst] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc serpentine {flops columns} {
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {double([$core dx]) / $columns}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int(($x - [$core xMin]) / $width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan outputs low until the chains exist. The port's old driver goes, with every
# cell that is then left driving nothing.
proc free_output {block net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend drivers [[$iterm getInst] getName]
    }
  }
  remove_unloaded $drivers
}

set total 0
foreach domain $scan_domains {
  lassign $domain clock inputs outputs
  set chains [llength $inputs]
  set flops [serpentine [scan_flops $block_db $clock] [expr {2 * $chains}]]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  if {$length > $scan_chain_limit} {
    error "scan: $clock needs $length flops a chain, over $scan_chain_limit"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # a chain that would end on a synchronizer's first stage ends on its neighbour instead
    if {[info exists scan_first_stages] && [llength $members] > 1} {
      foreach pattern $scan_first_stages {
        if {[string match $pattern [string map {\\ {}} [[lindex $members end] getName]]]} {
          set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
          break
        }
      }
    }
    set previous [port_net $block_db [lindex $inputs $chain]]
    foreach flop $members {
      set shift [$flop findITerm SCD]
      $shift disconnect
      $shift connect $previous
      set previous [[$flop findITerm Q] getNet]
    }

    set out [port_net $block_db [lindex $outputs $chain]]
    free_output $block_db $out
    set buffer [odb::dbInst_create $block_db [$db findMaster $scan_out_buffer] scan_out_buffer_${clock}_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain [lindex $inputs $chain] to [lindex $outputs $chain], [llength $members] flops on $clock"
    incr total [llength $members]
  }
}
puts "scan: $total flops stitched"
