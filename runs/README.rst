Runs
====

Each row is one run of the flow from a clean build. Slacks are at the slow
corner for setup and the fast corner for hold, with 5% derates and 0.25 ns
of setup uncertainty. Placement slack is read with ideal clocks and
estimated wires, routed slack by sign-off on extracted parasitics, unless
a row says that the flow read it. Areas are cell areas without fill, and
each row says whether its SRAMs are counted. Overflow is that of global
routing before detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - ``tfm_partition``
     - synthesis
     - +0.28 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 433,705
     - ``partition_synthesis_1.rst``
   * - 2
     - ``tfm_partition``
     - placement
     - +0.626
     - 0
     - -0.66 (no tree)
     - not routed
     - not routed
     - 495,400
     - ``partition_layout_1.rst``
   * - 3
     - ``tfm_partition``
     - routed, sign-off
     - +1.017
     - 0
     - +0.075
     - 0
     - 0
     - 506,400
     - ``partition_layout_1.rst``
   * - 4
     - ``greenstone_tfm``
     - synthesis
     - +0.04 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 1,296,898
     - ``top_synthesis_1.rst``
   * - 5
     - ``tfm_partition``
     - routed, sign-off
     - +0.926
     - 0
     - +0.076
     - 0
     - 0
     - 506,100
     - ``partition_layout_2.rst``
   * - 6
     - ``greenstone_tfm``
     - placement
     - +1.228
     - 0
     - -0.37 (no tree)
     - not routed
     - not routed
     - not read
     - ``top_layout_1.rst``
   * - 7
     - ``greenstone_tfm``
     - routed, sign-off timing
     - +0.182
     - 0
     - +0.025
     - 59
     - 0
     - not read
     - ``top_layout_1.rst``
   * - 8
     - ``greenstone_tfm``
     - routed, whole sign-off
     - -7.783
     - not read
     - +0.028
     - 122 tracks
     - 0
     - 862,613 (without SRAMs)
     - ``top_layout_1.rst``
   * - 9
     - ``tfm_partition``
     - whole sign-off, recorded
     - +0.926
     - 0
     - +0.076
     - 0
     - 0
     - 506,100
     - ``partition_signoff_1.rst``
   * - 10
     - ``tfm_partition``
     - whole sign-off, SIGNOFF PASS
     - +0.926
     - 0
     - +0.076
     - 0
     - 0
     - 506,100
     - ``partition_signoff_2.rst``
   * - 11
     - ``tfm_partition``
     - whole sign-off at ``ac9cfe8``, SIGNOFF PASS
     - +0.926
     - 0
     - +0.076
     - 0
     - 0
     - 355,967 (without the SRAM)
     - ``top_layout_2.rst``
   * - 12
     - ``greenstone_tfm``
     - routed, ECO on scaled parasitics (``a5ed100``)
     - +0.105 (flow)
     - 0
     - +0.100 (flow)
     - 346 tracks on 211 edges
     - 0
     - not read
     - ``top_layout_2.rst``
   * - 13
     - ``greenstone_tfm``
     - whole sign-off at ``a5ed100``, fails only on stale pending rows
     - +0.351
     - 0
     - +0.082
     - 346 tracks on 211 edges
     - 0
     - 832,980 (without SRAMs)
     - ``top_layout_2.rst``
   * - 14
     - ``greenstone_tfm``
     - route stage, flow timing
     - +0.047
     - 0
     - +0.009
     - 77 tracks
     - 0
     - not read
     - ``top_routing_1.rst``
   * - 15
     - ``greenstone_tfm``
     - whole sign-off at ``e1b29cd`` (not kept: flat clk skew 0.978 ns)
     - +0.253
     - 0
     - +0.091
     - 77 tracks on 51 edges
     - 0
     - 838,140 (without SRAMs)
     - ``top_routing_1.rst``
   * - 16
     - ``tfm_partition``
     - release, clean checkout of ``1721573``, SIGNOFF PASS
     - +0.926
     - 0
     - +0.076
     - 0
     - 0
     - 355,967 (without the SRAM)
     - ``release_1.rst``
   * - 17
     - ``greenstone_tfm``
     - release, clean checkout of ``1721573``, SIGNOFF PASS
     - +0.351
     - 0
     - +0.082
     - 346 tracks on 211 edges
     - 0
     - 832,980 (without SRAMs)
     - ``release_1.rst``
   * - 18
     - ``greenstone_tfm``
     - ECO stage, flow timing, the change of ``8c0b958`` on the release flow (flat clk window
       4.393 to 4.923 ns)
     - +0.054
     - 0
     - +0.100
     - 85 tracks on 54 edges
     - 0
     - not read
     - ``top_routing_2.rst``
   * - 19
     - ``greenstone_tfm``
     - clock stage, working run with the partition pins taken off the tree
       before it was built (not kept: the builder's own sinks at 2.17 to
       3.27 ns, and the branch's buffer insertion stopped on RSZ-3006)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - ``top_layout_3.rst``
   * - 20
     - ``greenstone_tfm``
     - route stage, working run with the partition branch, failed: detailed
       routing stopped with 1,649 violations after six rounds, 149 hold
       buffers in one channel mouth
     - not read
     - not read
     - not read
     - 2,201 at the incremental reroute
     - 1,649
     - not read
     - ``top_layout_3.rst``
   * - 21
     - ``greenstone_tfm``
     - ECO stage, working run with the estimates on the kit's rules and no
       balance after routing (not kept: flat clk 4.650 to 5.278 ns)
     - +0.124 (flow)
     - 0
     - +0.100 (flow)
     - 1,518 at the incremental reroute
     - 0
     - not read
     - ``top_layout_3.rst``
   * - 22
     - ``tfm_partition``
     - whole sign-off at ``1cc52be``, SIGNOFF PASS
     - +0.838
     - 0
     - +0.090
     - 0
     - 0
     - 359,820 (without the SRAM)
     - ``top_layout_3.rst``
   * - 23
     - ``greenstone_tfm``
     - whole sign-off at ``1cc52be``, failed: one SRAM input's slew
       (0.6054 ns against 0.5952) and the record's wire length
     - +0.491
     - 0
     - +0.037
     - 44 tracks on 44 edges
     - 0
     - 825,920 (without SRAMs)
     - ``top_layout_3.rst``
   * - 24
     - ``tfm_partition``
     - release, clean checkout of ``f8b0d42``, SIGNOFF PASS
     - +0.838
     - 0
     - +0.090
     - 0
     - 0
     - 359,820 (without the SRAM)
     - ``release_1_1.rst``
   * - 25
     - ``greenstone_tfm``
     - release, clean checkout of ``f8b0d42``, SIGNOFF PASS
     - +0.440
     - 0
     - +0.094
     - 44 tracks on 44 edges
     - 0
     - 828,530 (without SRAMs)
     - ``release_1_1.rst``
   * - 26
     - ``tfm_partition``
     - views of release 1.0 (``1721573``) and 1.1 (``f8b0d42``) rebuilt,
       and four copies of ``f8b0d42`` with one change each, to trace the
       ``rst_n`` slack
     - rst_n alone: +2.242 and +1.098 as released, +1.869 to +2.398 in the
       copies
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``partition_reset_1.rst``
   * - 27
     - ``greenstone_tfm`` ECO ``status_clear``
     - whole sign-off at ``8861c52``, SIGNOFF PASS; a first trial that kept
       the spare cover failed electrical and clock slew
     - +0.440
     - 0
     - +0.092
     - none (incremental)
     - 0
     - 828,526 (without SRAMs)
     - ``eco_status_clear.rst``
   * - 28
     - ``tfm_partition``
     - release 1.2, clean checkout of ``63eb31a``, SIGNOFF PASS; final DEF
       equal to release 1.1's
     - +0.838
     - 0
     - +0.090
     - 0
     - 0
     - 359,823 (without the SRAM)
     - ``release_1_2.rst``
   * - 29
     - ``greenstone_tfm``
     - release 1.2, clean checkout of ``63eb31a``, SIGNOFF PASS; final DEF
       equal to release 1.1's
     - +0.440
     - 0
     - +0.094
     - 44 tracks on 44 edges
     - 0
     - 828,526 (without SRAMs)
     - ``release_1_2.rst``
   * - 30
     - ``greenstone_tfm`` ECO ``status_clear``
     - release 1.2, clean checkout of ``63eb31a``, SIGNOFF PASS; final DEF
       equal to the working build's
     - +0.440
     - 0
     - +0.092
     - none (incremental)
     - 0
     - 828,526 (without SRAMs)
     - ``release_1_2.rst``, ``eco_status_clear.rst``
   * - 31
     - ``tfm_partition``
     - release 1.3 working build at ``0046e25``, reset tree and read
       registers; whole sign-off, 28 passed, record failed on the new setup
       slack alone
     - +1.025
     - 0
     - +0.086
     - 0
     - 0
     - 359,820 (without the SRAM)
     - ``partition_reset_2.rst``
   * - 32
     - ``greenstone_tfm``
     - release 1.3 working build at ``32eee68``, ECO stage on sign-off's
       extraction; sign-off's timing groups, placement, routing and antenna
     - +0.467
     - 0
     - +0.100
     - 149 tracks on 142 edges
     - 0
     - 834,380 (without SRAMs)
     - ``top_timing_eco_1.rst``, ``top_routing_3.rst``
   * - 33
     - ``tfm_partition``
     - release 1.3 working build at ``935d0c5`` (clock gates, reset tree,
       read registers); whole sign-off recording its figures, SIGNOFF PASS
     - +0.932
     - 0
     - +0.086
     - 0
     - 0
     - 361,135 (without the SRAM)
     - ``power_2.rst``
   * - 34
     - ``greenstone_tfm``
     - release 1.3 RTL on the merged flow, through the ECO stage; the
       flow's figures on sign-off's extraction
     - -0.178 (flow)
     - -0.329 (flow)
     - +0.099 (flow)
     - not read
     - not read
     - not read
     - ``top_layout_4.rst``
   * - 35
     - ``greenstone_tfm``
     - as 34 with the port registers fixed at the partition pins, through
       the ECO stage; clk sinks 0.092 ns beyond the window
     - +0.297 (flow)
     - 0
     - +0.100 (flow)
     - not read
     - not read
     - not read
     - ``top_layout_4.rst``
   * - 36
     - ``greenstone_tfm``
     - as 35 with the readout entries fixed too; stopped in the ECO
       stage's first round
     - -2.626 (flow)
     - not read
     - -0.105 (flow)
     - not read
     - not read
     - not read
     - ``top_layout_4.rst``
   * - 37
     - ``greenstone_tfm``
     - release 1.3 working build at ``fb9e672``, partition outputs
       buffered at their pins; whole sign-off recording its figures,
       SIGNOFF PASS
     - +0.799
     - 0
     - +0.100
     - 29 tracks on 29 edges
     - 0
     - 830,364 (without SRAMs)
     - ``top_layout_4.rst``, ``power_2.rst``
   * - 38
     - ``greenstone_tfm``
     - five layouts with release 1.2's pins, through the ECO stage; the
       ``clk`` sinks 0.064 to 0.193 ns beyond the window on the flow's
       balancing (sign-off's extraction)
     - +0.613 to +0.785 (flow)
     - not read
     - +0.099 to +0.101 (flow)
     - 203 to 975 tracks
     - 0
     - not read
     - ``top_layout_5.rst``
   * - 39
     - ``tfm_partition``
     - release 1.3's first cut, clean checkout of ``b87c5f9``, recording its
       figures,
       SIGNOFF PASS
     - +0.942
     - 0
     - +0.085
     - 0
     - 0
     - 359,808 (without the SRAM)
     - ``release_1_3.rst``
   * - 40
     - ``greenstone_tfm``
     - release 1.3's first cut, clean checkout of ``b87c5f9``, recording its
       figures,
       SIGNOFF PASS; release 1.2's pins, image output port gates taken out
     - +0.802
     - 0
     - +0.100
     - 337 tracks on 317 edges
     - 0
     - 829,830 (without SRAMs)
     - ``release_1_3.rst``, ``top_layout_5.rst``
   * - 41
     - ``greenstone_tfm``
     - equivalence of the synthesized netlist with the RTL, CI on a clean
       clone of ``c28d746`` and two trials; undecided
     - not timed
     - not timed
     - not timed
     -
     -
     -
     - ``top_equivalence_1.rst``
   * - 42
     - ``greenstone_tfm``
     - equivalence of the synthesized netlist with the RTL, the RTL's x a
       don't-care: equivalent in 5 s, its bad case and two trials on the
       sequencer's copy not equivalent; CI on clean clones of ``d878c75``
       and ``e164ffb``, 8 passed, 0 failed, 9 minutes each
     - not timed
     - not timed
     - not timed
     -
     -
     -
     - ``top_equivalence_1.rst``
   * - 43
     - ``greenstone_tfm``
     - release 1.3's first cut, its ECO stage run again with every stage of
       the delay lines free to change size: clk flat 4.470 to 5.034 ns, 66 ps
       inside the window's late end (34 before)
     - +0.802
     - 0
     - +0.100
     - 337 tracks on 317 edges (routing unchanged before the ECO stage)
     - not judged: the trial's build held no sign-off run of the partition,
       so the top's DRC and LVS looked inside it and failed
     - not read
     - ``top_layout_6.rst``
   * - 44
     - ``tfm_partition``
     - release 1.3, second cut, clean checkout of ``544c7c9``, recording its
       figures, SIGNOFF PASS; DEF byte for byte the first cut's
     - +0.942
     - 0
     - +0.085
     - 0
     - 0
     - 359,808 (without the SRAM)
     - ``release_1_3.rst``
   * - 45
     - ``greenstone_tfm``
     - release 1.3, second cut, clean checkout of ``544c7c9``, recording its
       figures, SIGNOFF PASS; two ``clk`` line stages resized, clk flat
       4.470 to 5.034 ns
     - +0.802
     - 0
     - +0.100
     - 337 tracks on 317 edges
     - 0
     - 829,772 (without SRAMs)
     - ``release_1_3.rst``, ``top_layout_6.rst``
   * - 46
     - both
     - release 1.3 repeated, clean checkout of ``5d113c4``, not recording:
       both DEFs byte for byte those of rows 44 and 45, SIGNOFF PASS with
       the record check
     - +0.942, +0.802
     - 0
     - +0.085, +0.100
     - 0; 337 tracks on 317 edges
     - 0
     - as rows 44 and 45
     - ``release_1_3.rst``
   * - 47
     - both
     - the 133 MHz trial: release 1.3's RTL synthesized and laid out at
       7.5 ns, working build of ``01a55fe``, through the ECO stage; the
       flow's own figures
     - +0.201 (partition, accumulator read), +0.282 (top)
     - 0
     - +0.100 (top)
     - 0; 173 tracks on 164 edges
     - 0
     -
     - ``grade_133_1.rst``
   * - 48
     - both
     - working build of ``b59cd4b``: the configuration words' readers
       padded in the top's placement; sign-off at both grades, the top's
       DRC and LVS not judged (they ran before the partition's report
       existed)
     - +1.061 / +0.228, +1.283 / +0.450 (120 / 133 MHz)
     - 0
     - +0.086, +0.100
     - 0; 51 tracks on 49 edges
     - 0 (partition)
     - 360,977; 844,164 (without SRAMs)
     - ``grade_133_1.rst``
   * - 49
     - ``tfm_partition``
     - release 1.4, clean checkout of ``b83a654``, recording its figures
       at both grades: SIGNOFF PASS at 120 MHz, SIGNOFF OPEN at 133 MHz
       on the locked run ``apb_sweep``; DEF byte for byte row 48's
     - +1.061 / +0.228
     - 0
     - +0.086
     - 0
     - 0
     - 360,977 (without the SRAM)
     - ``release_1_4.rst``
   * - 50
     - ``greenstone_tfm``
     - release 1.4, clean checkout of ``b83a654``, recording its figures
       at both grades: SIGNOFF PASS at 120 MHz, SIGNOFF OPEN at 133 MHz
       on the locked run ``apb_sweep`` and the partition's ``OPEN``; DEF
       byte for byte row 48's; clk flat 4.517 to 4.978 ns
     - +1.283 / +0.450
     - 0
     - +0.100
     - 51 tracks on 49 edges
     - 0
     - 844,164 (without SRAMs)
     - ``release_1_4.rst``
   * - 51
     - ``tfm_partition``
     - release 1.5, clean checkout of ``b1da49a``, release bars at both
       grades with the record check against release 1.4's figures:
       SIGNOFF PASS at 120 and 133 MHz; DEF byte for byte row 49's
     - +1.061 / +0.228
     - 0
     - +0.086
     - 0
     - 0
     - 360,977 (without the SRAM)
     - ``release_1_5.rst``
   * - 52
     - ``greenstone_tfm``
     - release 1.5, clean checkout of ``b1da49a``, release bars at both
       grades with the record check against release 1.4's figures:
       SIGNOFF PASS at 120 and 133 MHz, the levels check reading the partition's PASS; DEF byte for byte row 50's
     - +1.283 / +0.450
     - 0
     - +0.100
     - 51 tracks on 49 edges
     - 0
     - 844,164 (without SRAMs)
     - ``release_1_5.rst``
   * - 53
     - ``tfm_partition``
     - release 2.0, the memory test, laid out anew; clean checkout of
       ``2e7da7c``, release bars at both grades with the record check:
       SIGNOFF PASS at 120 and 133 MHz; accumulator read +0.327 ns at
       7.5 ns
     - +1.160 / +0.327
     - 0
     - +0.084
     - 0
     - 0
     - 367,394 (without the SRAM)
     - ``release_2_0.rst``
   * - 54
     - ``greenstone_tfm``
     - release 2.0, the memory test, laid out anew; clean checkout of
       ``2e7da7c``, release bars at both grades with the record check:
       SIGNOFF PASS at 120 and 133 MHz, the levels check reading the
       partition's PASS
     - +1.070 / +0.299
     - 0
     - +0.100
     - 37 tracks on 37 edges
     - 0
     - 907,485 (without SRAMs)
     - ``release_2_0.rst``
   * - 55
     - ``greenstone_tfm``
     - release 2.0 trial, before the release: memory test with ``A_BIST_CLK``
       as a tree sink; ECO stage, clk sinks 4.230 to 5.271 ns, outside the
       window (failed)
     - +0.052 (ECO, 7.5 ns)
     - -
     - +0.099
     - 546 tracks
     - 0
     - -
     - ``release_2_0.rst``
   * - 56
     - ``tfm_partition`` and ``greenstone_tfm``
     - release 2.0 trial: ``A_BIST_CLK`` joined after the tree; partition
       accumulator read +0.185 ns at 7.5 ns, below release 1.5's (failed);
       top clk 4.412 to 4.983 ns
     - +0.185 / +0.054 (7.5 ns)
     - -
     - +0.084 / +0.097
     - 442 tracks
     - 0
     - -
     - ``release_2_0.rst``
   * - 57
     - ``tfm_partition`` and ``greenstone_tfm``
     - release 2.0's RTL and flow rebuilt from a clean build, for the
       figures before the fixes: DEF as release 2.0's; with the derates the
       slow-corner clk window reads 4.230 to 5.349 ns (failed), and the
       narrowed crossing entry fails on its netlist (failed)
     - +1.070 (top, 8.333 ns)
     - 0
     - +0.100
     - 37 tracks on 37 edges
     - 0
     - 907,485 (top, without SRAMs)
     - ``fixes_2_0.rst``
   * - 58
     - ``tfm_partition`` and ``greenstone_tfm``
     - fixes after release 2.0, first build: the partition's sign-off
       failed the bench on ``resets core_sweep``, which expected the old
       view of the core reset; stopped before the top's sign-off (failed)
     - +1.456 (top, 8.333 ns, ``--only``)
     - 0
     - +0.100
     - 50 tracks on 49 edges
     - 0
     - 893,222 (top, without SRAMs)
     - ``fixes_2_0.rst``
   * - 59
     - ``tfm_partition`` and ``greenstone_tfm``
     - fixes after release 2.0: top laid out again from synthesis for the
       sequencer and register file fixes, partition release 2.0's layout;
       routed and signed off
     - +1.456 / +0.623 (top, 8.333 / 7.5 ns)
     - 0
     - +0.100
     - 50 tracks on 49 edges
     - 0
     - 893,222 (top, without SRAMs)
     - ``fixes_2_0.rst``
