# views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef]

if {$stage eq "floorplan"} {
  foreach lef $lef_files {
    read_lef $lef
  }
}

# slow and fast together for repair, one corner alone for each timing view
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libs $corner] cells memory
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/${sram}_$memory.lib
}

if {$stage eq "floorplan"} {
  read_verilog build/$block/synth/$block.v
  link_design $block
} else {
  read_db $build/[previous_stage $stage].odb
}
source $platform/setRC.tcl
lef_via_resistance

# cells kept out of repair and clock trees
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
}

# floorplan: 1,792 sites by 275 rows of core for 54% starting utilization, the SRAM on the north edge
set site CoreSite
set die_area {0 0 867.84 1047.06}
set core_area {3.84 3.78 864.00 1043.28}
set macro_orientations {R0 MX}
set macro_halo 8.0

# power grid
set rail_width 0.44
set strap_memory {1.80 20.16 5.04}
set strap_topmetal1 {2.20 50.40 12.00}

# scan
set scan_domains {{clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}}}
set scan_chain_limit 800
set scan_out_buffer sg13g2_buf_2

# placement
set routing_layers Metal2-Metal5
set place_density 0.62
# spare cells for metal-only ECOs, every flop within the radius in um of one of each kind
set spare_radius 140
# the reset tree, at the fanout limit of the kit's Liberty
set reset_port rst_n
set reset_fanout 8
set reset_leaf_cell sg13g2_buf_4
set reset_branch_cell sg13g2_buf_8

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set read_clock_cell sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter 60

# Bound the tree's skew, or the builder clocks the SRAM about 0.8 ns early to help its read path,
# which puts the SRAM outside the flops' insertion window.
set cts_max_skew 0.25

# repair and routing
set hold_margin 0.1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set_dont_use $dont_use
