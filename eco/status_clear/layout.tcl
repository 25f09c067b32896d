# Metal-only ECO of the STATUS clear on the routed top of release 1.1: spare cells build the
# patch, and no cell is added, removed, moved or resized.
set block greenstone_tfm
set stage status_clear
set build build/$block
source flow/lib.tcl

# the ECO follows the timing-closure stage, whose database it reads
set flow_stages [linsert $flow_stages [expr {[lsearch $flow_stages eco] + 1}] $stage]
source flow/$block/setup.tcl
read_constraints 1
set build $::env(ECO_BUILD)
file mkdir $build/reports $build/final

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc inst_named {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block_db getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] cells match $pattern"
  }
  $::block_db findInst [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

# loads of a net other than scan inputs, which follow the chain and not the function
proc functional_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] eq "SCD"} continue
    set iterm
  }
}

# the one inverter that a net feeds
proc inverter_of {net} {
  set inverters [lmap iterm [functional_loads $net] {
    if {![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} continue
    $iterm getInst
  }]
  if {[llength $inverters] != 1} {
    fail "[$net getName] feeds [llength $inverters] inverters"
  }
  lindex $inverters 0
}

# register file nets of the patch
set clear_request_flop [inst_named {u_apb_regs.clear_request$*}]
set clear_request [pin_net $clear_request_flop Q]
set status_request [pin_net [inst_named {u_apb_regs.status_request$*}] Q]
set status_request_n [pin_net [inverter_of $status_request] Y]

# The acknowledge synchronizers reset to 1 and the kit's flops reset to 0, so each second stage
# holds the complement of its acknowledge.
set clear_ack_n [pin_net [inst_named {u_apb_regs.u_clear_ack_sync.second$*}] Q]
set status_ack_n [pin_net [inst_named {u_apb_regs.u_status_ack_sync.second$*}] Q]
set clear_ack_inverter [inverter_of $clear_ack_n]
set clear_ack [pin_net $clear_ack_inverter Y]

# the net that a buffer tree grows from
proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [pin_net $driver A]
  }
  return $net
}

# The new register joins a leaf of the clear request's clock tree and a branch of its reset tree
# that drive fewer than eight pins, the kit's fanout limit: their nets and their cells' places in um.
proc branches {pin root} {
  set found {}
  foreach inst [$::block_db getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [info exists seen($net)]} continue
    set seen($net) 1
    set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    if {[llength $loads] >= 8 || [tree_root $net] ne $root} continue
    lappend found [list $net [concat {*}[lmap iterm [$net getITerms] {centre [$iterm getInst]}]]]
  }
  if {![llength $found]} {
    fail "no branch of [$root getName] drives fewer than eight pins"
  }
  return $found
}

# distance from a point to the nearest of a list of points, and the branch nearest to a point
proc distance {x y points} {
  tcl::mathfunc::min {*}[lmap {point_x point_y} $points {expr {hypot($point_x - $x, $point_y - $y)}}]
}

proc nearest {branches x y} {
  lindex [lsort -real -index 0 [lmap branch $branches {
    list [distance $x $y [lindex $branch 1]] [lindex $branch 0]
  }]] 0 1
}

set clock_leaves [branches CLK [tree_root [pin_net $clear_request_flop CLK]]]
set reset_branches [branches RESET_B [tree_root [pin_net $clear_request_flop RESET_B]]]

# Every load of the clear acknowledge now reads the gated acknowledge, which is the raw one
# while no clear is requested and, once one is, rises only with a fresh snapshot:
#   status_take    = status_request & status_ack
#   fresh_n        = !(status_take & snapshot_fresh)
#   gate_open      = !clear_request | !fresh_n
#   clear_ack_seen = gate_open ? clear_ack : 0
#   snapshot_fresh <= clear_request & clear_ack & (snapshot_fresh | !status_request)
# Each gate: name, spare kind, inputs as pin and net, output net.
set gates {
  flop    flop {D snapshot_next CLK clock_leaf RESET_B apb_reset}          snapshot_fresh
  take    nor  {A status_request_n B status_ack_n}                         status_take
  fresh   nand {A status_take B snapshot_fresh}                            fresh_n
  gate    nand {A clear_request B fresh_n}                                 gate_open
  seen    mux  {A1 clear_ack S gate_open}                                  clear_ack_seen
  hold    oai  {A1 snapshot_fresh A2 status_request_n B1 clear_request}    hold_n
  next    nor  {A clear_ack_n B hold_n}                                    snapshot_next
}
set outputs {nor Y nand Y mux X oai Y flop Q}

# the patch's place: the middle of the cells whose nets it joins
set points {}
foreach net [list $clear_request $status_request $status_request_n $clear_ack_n $status_ack_n $clear_ack] {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points $x $y
    }
  }
}
set patch_x [expr {[tcl::mathop::+ {*}[lmap {x y} $points {set x}]] / ([llength $points] / 2) / double($dbu)}]
set patch_y [expr {[tcl::mathop::+ {*}[lmap {x y} $points {set y}]] / ([llength $points] / 2) / double($dbu)}]

# A spare is free while every input sits on a tie net of its cluster and its output is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# the free spares of each kind, at their centres
foreach inst [$block_db getInsts] {
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind] && [spare_free $inst]} {
    lappend free_spares($kind) [list $inst {*}[centre $inst]]
  }
}

# the free spare of a kind with the least cost, a command that takes a place in um
proc take_spare {kind cost} {
  if {![info exists ::free_spares($kind)] || ![llength $::free_spares($kind)]} {
    fail "no free spare of kind $kind"
  }
  set best [lindex [lsort -real -index 0 [lmap spare $::free_spares($kind) {
    lassign $spare inst x y
    list [{*}$cost $x $y] $inst
  }]] 0 1]
  set ::free_spares($kind) [lmap spare $::free_spares($kind) { if {[lindex $spare 0] eq $best} continue; set spare }]
  return $best
}

set existing {clear_request status_request status_request_n clear_ack_n status_ack_n clear_ack clock_leaf apb_reset}
set touched {}
proc net_of {name} {
  if {$name in $::existing} {
    return [set ::$name]
  }
  set net [$::block_db findNet u_apb_regs.$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block_db u_apb_regs.$name]
  }
  return $net
}

# Spares and their tie nets are kept from repair, so each change lifts that for its moment.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

global_route -start_incremental

# The acknowledge's net keeps its loads and takes the gated acknowledge from the patch. The
# inverter that made it drives a new net that feeds the patch alone.
set clear_ack_seen $clear_ack
set clear_ack [odb::dbNet_create $block_db u_apb_regs.clear_ack_raw]
join_pin $clear_ack_inverter Y $clear_ack
lappend existing clear_ack_seen

# Each gate takes the nearest free spare of its kind. The register goes first, where its distance
# to the patch and to the nearest clock leaf add up to the least, since a long clock wire breaks
# the clock's slew limit.
proc patch_cost {x y} {
  distance $x $y [list $::patch_x $::patch_y]
}

proc register_cost {x y} {
  expr {[patch_cost $x $y] + [tcl::mathfunc::min {*}[lmap leaf $::clock_leaves {distance $x $y [lindex $leaf 1]}]]}
}

set used {}
foreach {gate kind inputs output} $gates {
  if {$kind eq "flop"} {
    set spare [take_spare $kind register_cost]
    set clock_leaf [nearest $clock_leaves {*}[centre $spare]]
    set apb_reset [nearest $reset_branches {*}[centre $spare]]
    puts "status_clear: [$spare getName] joins clock leaf [$clock_leaf getName] and reset net [$apb_reset getName]"
  } else {
    set spare [take_spare $kind patch_cost]
  }
  foreach {pin name} $inputs {
    join_pin $spare $pin [net_of $name]
  }
  join_pin $spare [dict get $outputs $kind] [net_of $output]
  lassign [$spare getLocation] x y
  lappend used [list $gate $kind [$spare getName] [[$spare getMaster] getName] \
    [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]]
}

# only the touched nets lose their wires and are routed again
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router moves its neighbours' wires to make way for the nets that it routes. Every other net
# is special while it works, and special nets' wires stay as they are.
set held {}
foreach net [$block_db getNets] {
  if {$net ni $touched && ![$net isSpecial]} {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc [stage_report drc] -droute_end_iter 64
foreach net $held {
  $net clearSpecial
}
check_antennas -report_file [stage_report antenna]
check_placement -verbose -report_file_name [stage_report placement]

# records: the spares used and the nets whose wires were destroyed
set file [open $build/reports/spares_used.csv w]
puts $file "gate,kind,instance,cell,x_um,y_um"
foreach row $used {
  puts $file [join $row ,]
}
close $file
set file [open $build/reports/nets_touched.txt w]
foreach net $touched {
  puts $file [$net getName]
}
close $file
puts "status_clear: [llength $used] spares used, [llength $touched] nets routed again"

write_db $build/$stage.odb
write_def $build/final/$block.def
write_verilog $build/final/$block.v
write_abstract_lef -bloat_occupied_layers $build/final/$block.lef
write_sdc $build/final/$block.sdc
