Top, routing congestion, third attempt
======================================

The top's route stage was changed (commit ``8c0b958``, first laid out on a
side branch) and laid out from the floorplan to the ECO stage on the
release's synthesized netlist and partition views, on four threads. Trials
ran on the release's saved clock-stage database, through the route stage up
to its last global route, in about a minute each. The aim was to remove the
cause of the overflow without touching any stage up to the clock tree, since
the second attempt (Top, routing congestion, section Third layout and the
clock) moved two clock leaves out of the window.

Cause
-----

On release 1.0 the congestion report before detailed routing holds 211
gcell edges over by 346 tracks, 198 of them vertical. Of the 346 tracks, 191
lie on the two gcell rows across the lower edge of the upper bank row
(y = 417.6 to 432 um) in the three inner corridors, and 59 inside the
corridors at x = 883 to 949 and 1,787 to 1,853 um. The gaps between paired
SRAMs hold 48.

In the corridor at x = 1,787 to 1,853 um, every gcell column of the two rows
at the SRAMs' lower edge uses 16 to 18 of its 15 Metal2 tracks, against 11
to 16 in the middle of the row. The global routes cross the edge at
y = 424.8 um with 289 wires on Metal2, Metal4 and TopMetal1, and the middle
of the row with 227. The nets on that edge are listed below.

.. list-table::
   :header-rows: 1

   * - nets on the corridor's vertical edges
     - at the SRAMs' lower edge (y = 424.8 um)
     - in the middle of the row (y = 486 um)
   * - crossing the bank row
     - 186
     - 204
   * - ending on a cell inside the corridor
     - 69
     - 7
   * - ending on an SRAM pin and a cell inside the corridor
     - 27
     - 2
   * - clock
     - 6
     - 4

The cells inside the corridors are mostly those that repair legalized at
the nearest site outside the fences. At the clock stage the upper row's
five corridors hold 360 of them (120 tie cells, 104 hold buffers, 116 cells
of repair's rebuffering and 17 clock buffers), and after the route stage's
repair 533. Their wires come up through the corridor mouth and turn back,
which is the excess at the mouths.

The second attempt moved these cells in ``join_fences``, which the place,
clock and ECO stages also call, so the clock stage's legalization changed
with it. Here the moves are made by a procedure of their own that only the
route stage calls.

Change
------

* Before the first global route and again after repair, each group of free
  cells in a row of blocks that are wired to each other moves to the fence
  on the side of the row that holds all their other connections, at the
  median x of these, and joins that fence. Groups on clock nets or ports,
  and groups with connections on both sides, stay
  (``clear_block_rows`` in ``bands.tcl``).
* After repair the design is routed again in full. An incremental update
  keeps the overflow of the nets that did not move, 594 tracks in a trial
  against 85.

The floorplan, the power grid, placement and the clock stage are unchanged,
and their databases came out identical to the release's (same DEF
checksums). The clock stage printed the release's line::

    clock: clk at the slow corner, 6378 sinks at 4.648 to 5.116 ns, mean 4.797, skew 0.469

Runs
----

Run A is release 1.0. Run B is the change of ``8c0b958`` on the release flow (``make
route-greenstone_tfm`` and ``make eco-greenstone_tfm``). Run C is run B with
the ``clk`` and ``pclk`` delay lines aimed at 4.92 ns instead of 4.82 ns,
laid out from the clock stage in a scratch copy, not committed. Overflow is
the sum of the congestion report. WNS and hold are the flow's own figures,
slow corner for setup and fast for hold. The flat window is the project's
insertion-delay check at the slow corner, on the parasitics of a sign-off
run with ``--only parasitics`` and the partition's release views.

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 1.0
     - B, ``8c0b958``
     - C, B aimed at 4.92 ns
   * - overflow at the first global route (tracks)
     - 284
     - 72
     - 68
   * - overflow before detailed routing (tracks on edges)
     - 346 on 211
     - 85 on 54
     - 80 on 48
   * - routed wire length after the route stage (m)
     - 6.14
     - 5.77
     - 5.73
   * - violations in the first pass of detailed routing
     - 10,407
     - 7,889
     - 7,262
   * - detailed routing time (s)
     - 503
     - 176
     - 167
   * - routing violations after detailed routing
     - 0
     - 0
     - 0
   * - WNS at the route stage, all modes / functional (ns)
     - -0.835 / -0.834
     - -0.790 / +0.617
     - -0.207 / +0.318
   * - hold at the route stage (ns)
     - +0.100
     - +0.039
     - -0.032
   * - WNS after the ECO, all modes / functional (ns)
     - +0.105 / +0.289
     - +0.054 / +0.117
     - +0.061 / +0.280
   * - hold after the ECO (ns)
     - +0.100
     - +0.100
     - +0.100
   * - limit violations after the ECO
     - 0
     - 0
     - 0
   * - clk at the clock stage, estimate (ns)
     - 4.648 to 5.116
     - 4.648 to 5.116
     - 4.775 to 5.244
   * - flat clk window, slow corner (ns)
     - 4.408 to 4.958, pass
     - 4.393 to 4.923, fail
     - 4.528 to 5.114, fail
   * - flat clk skew (ns)
     - 0.550
     - 0.530
     - 0.586
   * - flat pclk window (ns)
     - 4.890 to 4.933
     - 4.893 to 4.944
     - 5.034 to 5.081

The worst path of run B at the route stage in all modes runs from
``scan_en`` through its buffer tree, which the sign-off modes hold by case
analysis, and the ECO repairs it. Run B's hold at the route stage is under
the 0.1 ns margin that repair aims at, as in the second attempt, and the
ECO restores it.

Clock
-----

Run B fails the window by 7 ps: partition 0's accumulator SRAM arrives at
4.393 ns. The clock tree is that of the release, cell for cell, yet after
routing most of its leaves arrive earlier. The flat arrival at the bank
SRAMs and at the partitions' accumulator SRAMs is given below. The
partition's own tree is fixed, so the last four rows move with the
partition clock pins.

.. list-table::
   :header-rows: 1

   * - clock pin
     - A (ns)
     - B (ns)
     - B - A (ps)
     - C (ns)
     - C - A (ps)
   * - bank 0
     - 4.648
     - 4.613
     - -35
     - 4.763
     - +115
   * - bank 1
     - 4.701
     - 4.667
     - -34
     - 4.805
     - +104
   * - bank 2
     - 4.640
     - 4.594
     - -46
     - 4.742
     - +102
   * - bank 3
     - 4.677
     - 4.643
     - -34
     - 4.793
     - +116
   * - bank 4
     - 4.708
     - 4.657
     - -51
     - 4.801
     - +93
   * - bank 5
     - 4.783
     - 4.752
     - -31
     - 4.877
     - +94
   * - bank 6
     - 4.678
     - 4.632
     - -46
     - 4.788
     - +110
   * - bank 7
     - 4.792
     - 4.744
     - -48
     - 4.873
     - +81
   * - bank 8
     - 4.833
     - 4.771
     - -62
     - 4.886
     - +53
   * - bank 9
     - 4.681
     - 4.616
     - -65
     - 4.753
     - +72
   * - bank 10
     - 4.794
     - 4.735
     - -59
     - 4.858
     - +64
   * - bank 11
     - 4.784
     - 4.735
     - -49
     - 4.865
     - +81
   * - bank 12
     - 4.735
     - 4.652
     - -83
     - 4.799
     - +64
   * - bank 13
     - 4.778
     - 4.730
     - -48
     - 4.853
     - +75
   * - bank 14
     - 4.632
     - 4.578
     - -54
     - 4.726
     - +94
   * - bank 15
     - 4.794
     - 4.728
     - -66
     - 4.856
     - +62
   * - partition 0
     - 4.408
     - 4.393
     - -15
     - 4.528
     - +120
   * - partition 1
     - 4.459
     - 4.486
     - +27
     - 4.579
     - +120
   * - partition 2
     - 4.738
     - 4.677
     - -61
     - 4.783
     - +45
   * - partition 3
     - 4.599
     - 4.577
     - -22
     - 4.707
     - +108

Eight of the twenty pins of run B move by more than 50 ps. The trunk nets of
the tree kept their lengths to within 3%, but their extracted capacitance
fell with the crowding around them. On the route-stage databases of runs A
and B the flow's extraction gives 37.5 and 32.7 fF for the ``clk`` port net,
130.5 and 112.8 fF for ``clknet_0_clk`` and 225.6 and 186.9 fF for
``clknet_1_0_0_clk``, and 1,080 and 1,005 pF for all other nets. The delay
line was set on the release's routed tree (``clock_target``), so the early
end of the window, 8 ps inside it on release 1.0, is lost.

Run C tried to win the window back with the line's aim. One more stage of
``sg13g2_buf_4`` adds about 0.12 ns, which moved the twenty pins above by 45 to
120 ps and put seven sinks over 5.1 ns, the latest an ``image_out`` flop
at 5.114 ns. No aim of
the line lands between 15 and 16 stages, so a finer step than the line cell
gives, or a trim of the early partition branches, is needed. Both belong to
the clock tree and were not tried here.

Trials at global route
----------------------

Each trial ran on the release's clock-stage database. Three seeds of the
global router on the release flow gave 267, 251 and 344 tracks against 346
without one, so differences under about 30 tracks are not taken as gains.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow before detailed routing (tracks)
     - outcome
   * - the change of run B
     - 85, and 72, 84 and 84 with seeds 1 to 3
     - kept for run B
   * - cells moved after repair, incremental update instead of a full route
     - 594
     - not kept
   * - groups with connections on both sides of a bank row also leave it,
       each cell straight to the nearer fence
     - 64, and 94, 69 and 78 with seeds 1 to 3
     - within the spread, not kept
   * - moved cells put two rows inside the fence below, off the gcell row
       that the SRAM edge cuts
     - 88, against 64 for the trial above
     - not kept
   * - supply via stacks of the rails taken out of the bank corridors (1,882
       vias, an estimate only)
     - 70
     - within the spread, not pursued
   * - end corridors of 10.56 um (``end_corridor_share`` 0.14), 6.24 um more
       for each inner corridor
     - the power grid stage failed
     - not kept

The end corridors carry 6 to 21 nets across the row and have room to
spare. With 10.56 um, the power grid stage found the VSS rails of the east
end corridor cut off from the grid, where the release's 19.68 um corridor
reaches both a VDD and a VSS TopMetal1 strap. How narrow an end corridor the
grid allows was not worked out, since the straps belong to the power grid
stage. Wider gaps between paired SRAMs take their width from the corridors,
which are as full, and were not tried.

What remains
------------

On this record alone the change was taken back out, and the flow stayed
that of release 1.0. It came back with release 1.1, together with a clock
that no longer depends on how crowded the routing is: the ECO stage now
measures every sink on sign-off's extraction after routing and sets the
delay lines from that (``top_layout_3.rst``). There the route stage leaves
44 tracks of overflow on 44 edges and the flat window holds.

With the change, the 85 tracks left lie on 54 edges, each over by one or two
tracks of the adjusted capacity and each with free tracks. They are in the
two inner corridors at x = 1,787 to 1,853 and 2,692 to 2,758 um and the gaps
between paired SRAMs. These corridors carry 213 to 244 nets across the row,
and along the row their eight whole gcell columns use 115 to 123 of 120
Metal2 tracks and 127 to 143 of 139 Metal4 tracks, blockages included. Of
the cells in the upper row's corridors 147 stay, the 17 clock buffers and
groups on ports or with connections on both sides. Zero overflow needs
fewer crossings or wider corridors, and the corridors can only gain from
the end corridors, as above.

Not checked: the whole sign-off of runs B and C, their GDS, DRC and LVS,
the fast-corner window (a known miss, design review R12), flat timing
across both levels and the electrical limits at sign-off. Antenna and
routing checks of the flow found no violation in either run.
