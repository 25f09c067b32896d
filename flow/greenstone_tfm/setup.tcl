# views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set bank_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set partition tfm_partition

# the flow platform lacks the bank SRAM, so its views come from the PDK
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $sram_views/lef/$bank_sram.lef $::env(PARTITION_LEF)]

if {$stage eq "floorplan"} {
  foreach lef $lef_files {
    read_lef $lef
  }
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${bank_sram}_slow_1p08V_125C.lib
read_liberty -corner slow $::env(PARTITION_LIB_SLOW)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${bank_sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $::env(PARTITION_LIB_FAST)

if {$stage eq "floorplan"} {
  read_verilog build/$block/synth/$block.v
  link_design $block
} else {
  read_db $build/[previous_stage $stage].odb
}
source $platform/setRC.tcl

lef_via_resistance

# The estimates take the platform's wire capacitance with sign-off's scale at each corner.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {![regexp {^set_(layer|wire)_rc .*-capacitance ([0-9.eE+-]+)} $line -> kind capacitance]} continue
  foreach corner {slow fast} {
    set scale [dict get $wire_cap_scale $corner]
    eval [regsub -- {-capacitance [^ ]+} $line "-capacitance [expr {$capacitance * $scale}]"] -corner $corner
  }
}
close $rc_file
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# cells kept out of repair and clock trees
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
}

# floorplan: bands from south to north in um, snapped to whole rows; the partition row takes
# the partition's height
set site CoreSite
set margin 25.0
set partition_channel 40.0
set bands {
  capture 30
  lower_banks 119
  central 250
  upper_banks 119
  crossbar 220
  partitions 0
  north 75
}
set bank_gap 4.8
# the corridors at the bank row ends carried a third of the crossings of the inner ones at global route
set end_corridor_share 0.3
set corridor_mouth 20.0
# buffers this close to a block's edge leave it over that edge
set block_edge_band 10.0
set macro_orientations {R0 MX}
set macro_halo {2.4 0.84}
set glue_net_limit 20
set glue_rounds 3

# power grid
set rail_width 0.44
set strap_memory {1.80 20.16 5.04}
set strap_topmetal1 {2.20 50.40 25.20}
# TopMetal2 straps of 10 um lie 35 um apart, clear of the 5 um that the kit's TM2.bR asks
# beside lines wider than 5 um
set strap_topmetal2 {10.0 90.0 30.0}

# scan: the top's own chains; the partitions' chains pass straight through to their ports
set scan_domains {
  {clk {scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32]}
       {scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32]}}
  {pclk {scan_in[33] scan_in[34]} {scan_out[33] scan_out[34]}}
}
set scan_chain_limit 800
# no chain may end on a synchronizer's first stage
set scan_first_stages {*.first$* u_reset_core.stage?0?$* u_reset_apb.stage?0?$*}
set scan_out_buffer sg13g2_buf_2

# placement
set routing_layers Metal2-TopMetal1
set place_density 0.45
# free sites on each side of the configuration words' first readers
set reader_padding 4
# spare cells for metal-only ECOs, every flop within the radius in um of one of each kind
set spare_radius 140

# clock tree: every flop and SRAM clock pin of both levels at 4.4 to 5.1 ns from its port at the
# slow corner, the partitions' own trees counted from their clock pins
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
# The tree's skew is bounded, the reserve for routing included. With no bound (0) the builder
# balanced the tree only as it saw fit, and on release 1.3's layout it left the bank SRAMs and the
# crossbar's registers 0.8 ns after the earliest sinks, beyond what the 0.7 ns window can take.
set cts_max_skew 0.3
# The middle of the sinks' spread read 0.1 ns later on sign-off's extraction than the estimate at
# the clock stage had it, so the line aims that much below the window's middle of 4.75 ns.
set clock_target 4.65
# The partition's own tree, to its SRAM and to its latest flop, at the slow corner. Driven by the
# branch's leaf buffer it reads 0.09 ns less than in its own check, whose clock port has the
# SDC's driving cell.
set partition_clock_latency {0.90 1.15}
set line_cell sg13g2_buf_4
# the delay of one line stage, and the rounds of balancing on extracted wires after routing
set line_step 0.125
set balance_rounds 3
set line_trim_cells {sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_2}
set insertion_window {4.4 5.1}
set branch_cell sg13g2_buf_16
set branch_repeater_cell sg13g2_buf_8
set branch_leaf_cell sg13g2_buf_8
set leaf_trim 0.15
set trim_rounds 3
set hold_margin 0.1

# routing: the bank rows are crossed only in their corridors and on TopMetal1 over the SRAMs,
# so the global router keeps nearly every track there, TopMetal1's all
set layer_adjustments {Metal2 0.1 Metal3 0.1 Metal4 0.05 Metal5 0.05 TopMetal1 0.0}
# Sign-off read SRAM input slews near twice those of the global route's estimate, and long
# register outputs across the bank row over their capacitance limit, so the repair at global
# route aims this many percent under the limits.
set design_margin 30
set antenna_cell sg13g2_antennanp
set antenna_offset 2.0
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

set_dont_use $dont_use
