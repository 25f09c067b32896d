Top, routing congestion
=======================

The top was laid out from its floorplan to detailed routing on the
synthesized netlist of commit ``cd42c0a`` and the partition's hand-off
views, on six threads, to find why global routing overflowed ahead of
detailed routing. A whole run to the route stage took 3 to 9 minutes. Trials
of single changes ran the route stage up to its last global route on a
saved clock-stage database, in under a minute each.

Cause
-----

On commit ``cd42c0a`` the congestion report before detailed routing held
211 gcell edges over by 346 tracks, nearly all vertical, in the upper bank
row. The gcell usage by layer put every column of the two middle corridors
at 17 of 15 Metal2 tracks in the two gcell rows across the SRAMs' lower edge
(y = 417.6 to 432 um), against 12 to 14 in the middle of the row. The nets
on those edges that went no higher ended at y = 428 to 443 um, on cells
inside the corridors. A picture of the corridor at x = 1,787 to 1,854 um
showed two piles of about 60 cells each against the SRAM corners: tie cells
of the SRAM test inputs, hold buffers of SRAM inputs, rebuffers of the
central channel's logic and a clock leaf buffer of an SRAM. Their wires came
up through the mouth and turned back.

Repair gives no group to the cells that it puts beside a pin of a block, and
legalizes them at the nearest site outside the exclusive fences, which is in
a bank corridor or a partition channel. After the route stage 540 such cells
stood in the upper bank row, 159 of them in that one corridor. In the same
way hold buffers of partition 2's ``bank_data`` pins (x = 2,200 to 2,630 um)
landed in the middle partition channel at x = 1,820 um, 400 to 800 um from
their pins. In one trial there were 79 of them, and the channel's mouth
overflowed by 21 tracks on one edge.

About 40 scan enable and reset buffers whose input and loads all lay below
the upper bank row stood in the bottom row of the crossbar channel, so that
both their nets crossed the upper bank row.

Changes
-------

* A cluster of free cells in a row of blocks whose other connections all
  lie on one side of the row moves to the fence on that side, at the median
  x of those connections, and joins it. Buffers of nets that cross a row,
  and cells on ports or clocks, stay.
* A buffer, inverter or delay cell whose fence holds none of its
  connections moves to the fence that holds most of them.
* The route stage routes the whole design again after repair. The
  incremental update rerouted only the nets of the moved cells and kept the
  overflow of the others, 836 tracks against 77 in a trial on one placement.
* The join after antenna repair moves nothing, since no legalization
  follows it. Moving cells there left 11 off their sites in one run.

Runs
----

Overflow is the sum of the congestion report, before detailed routing. WNS
and hold are the route stage's own figures after detailed routing, slow
corner for setup and fast for hold.

.. list-table::
   :header-rows: 1

   * - run, commit
     - change
     - overflow at first global route (tracks)
     - overflow before detailed routing (tracks)
     - WNS, all modes / functional (ns)
     - hold (ns)
     - detailed routing violations
   * - A, ``cd42c0a``
     - none
     - 284
     - 346
     - -0.835 / -0.834
     - +0.100
     - 0
   * - B, not kept
     - each free cell to the median of its own connections, full route after
       repair
     - 102
     - 97
     - -2.432 / -2.432
     - -0.199
     - 0
   * - C, ``7ec250e``
     - clusters of free cells leave the rows, full route after repair
     - 75
     - 77
     - +0.425 / +0.425
     - +0.028
     - 0
   * - D, ``118fa2c``
     - buffers return to the fence of their connections, no moves after
       antenna repair
     - 79
     - 77
     - +0.047 / +0.047
     - +0.009
     - 0

Run B moved chains of hold buffers one cell at a time, each to the median
of its neighbours. The first of a chain of seven that repair had put into
the east end corridor went to x = 2,333 um, 1,250 um from the others, and
the path from ``u_sequencer.part_pass_tx[3]`` to partition 3 lost 2.4 ns.
Moving each cluster as a whole removed that.

From run A to run D the routed wire length fell from 6.14 to 5.72 m, the
first pass of detailed routing from 10,407 violations to 7,570, and detailed
routing from 419 to 130 s. The wires across the middle of the upper bank row
fell from 1,258 to 1,178. Antenna checks found no violation in any run. The
ECO stage on run D ended at setup +0.227 ns and hold +0.100 ns with no limit
violation on extracted wires and no routing or antenna violation.

Trials at global route
----------------------

.. list-table::
   :header-rows: 1

   * - trial, on the clock-stage database of
     - overflow (tracks)
     - compared with
   * - full route after repair, cells left in the corridors (A)
     - 335
     - 346 in run A
   * - fences made inclusive, so that repair may place at the pins (B)
     - 4,981, up to 7.3 times the capacity at a partition channel's mouth
     - 97 in run B
   * - second repair on the full route, then an incremental route (B)
     - 969
     - 103 before it
   * - Metal2 and Metal4 adjustments set to 0 over the upper bank row (C)
     - 944, with the capacity cut at the row's edges
     - 77 in run C
   * - a cell leaves a row only if its own connections are on one side (C)
     - 99, WNS -0.50 ns at global route
     - 77 and +0.43 ns in run C
   * - 150 rounds of the global router instead of 50 (C)
     - 70
     - 77 in run C
   * - 262 ``lag_start`` and ``status_hold`` flops moved over the median x of
       their central-channel connections before routing (D)
     - 68
     - 77 in run D

None was kept. Small changes to the flow moved the overflow between 64 and
99 tracks on one database, so differences under about 15 tracks are not
taken as gains. The extra rounds and the moved flops were dropped for that
reason.

What remains
------------

Zero overflow was not reached, and detailed routing still starts on 77
tracks of overflow, so the departure from the rule recorded in the first
top layout record (section Congestion) stands. Each of the 77 edges of run D
is over by one or two tracks of the adjusted capacity and still has free
tracks. Of them, 65 tracks lie on the gcell rows across the SRAMs' lower
and upper edges (y = 417.6 to 432 and 532.8 to 547.2 um), in the two middle
corridors, the 4.8 um gaps at x = 1,365, 2,270 and 3,175 um and the gcells
cut by an SRAM edge.

* The middle 1,800 um of the upper bank row (x = 1,130 to 2,940 um) carries
  758 of the 1,178 crossing wires of run D on 832 free tracks before the
  layer adjustments, and
  in run C TopMetal1 over banks 5, 8 and 9 used 100 to 113 of its 114
  tracks, straps included. In run C the upper ends of a third of the
  crossings lie in two 226 um spans of the crossbar channel, at x = 1,580 to
  1,810 and 2,490 to 2,710 um, where the register file's per-element fields
  (``lag_start``, ``status_hold``) and the crossbar's E1 and E5 registers
  sit, while the alignment elements that they serve are spread from x = 230
  to 3,380 um. The end corridors carry 5 and 17 wires with about 70 tracks
  free each. The implementation plan (section Top floorplan) assumed about
  650 crossings of this row.
* Nets that run horizontally over the SRAMs on Metal5 climb to it inside
  the corridor mouths, on Metal2 and Metal4, which adds up to 25 wires to
  the mouth edges of a middle corridor.
* Wires to the SRAM corner pins count against the gcells cut by the SRAM
  edge at the corridors and gaps, which the through wires fill.

Moving the register file's per-element flops over their alignment elements
left 68 tracks (last trial above), within the spread between runs, so the
place of the crossings along the row is not the whole cause. The edges
across the SRAM edges stay over wherever the corridors are near full. More
horizontal room in the top rows of the central channel, which would keep
the Metal5 runs out of the corridor mouths, was not tried. The TopMetal1
straps of the power grid take about 2 of every 7 TopMetal1 tracks over the
bank rows, and the grid was left as it is.

Sign-off was not run on these layouts. Hold at the route stage of run D is
+0.009 ns, which is met but under the 0.1 ns margin that repair aims at, and
the ECO stage restores +0.100 ns.

Third layout and the clock
--------------------------

The change of run D was then laid out with the sequencer of review case
C4 and the delay line aimed at 4.89 ns (commit ``e1b29cd`` with the ECO's
last step widened to partition outputs). The ECO ended with setup +0.204
ns, hold +0.101 ns and no limit violation on scaled parasitics, and global
routing before detailed routing with 77 tracks on 51 edges. The top's
whole sign-off run passed every check but the record, whose wire length
(5.72 m against the recorded 6.16 m) had moved by more than its tolerance::

    figures: bench_pass_cycles=4131 synth_cells=29744 cell_area_um2=8.3814e+05 wire_length_um=5.7242e+06 power_mw=159.02 setup_slack_ns=0.25269 hold_slack_ns=0.090776
    SIGNOFF FAIL greenstone_tfm (not signed off): 30 passed; failed: record

The flat insertion-delay check failed on it at the slow corner::

    clk    greenstone_tfm                   6374   4.634   5.613   4.909   0.978
    clk    u_partition_3 (tfm_partition)    3086   5.090   5.310   5.230   0.220
           latest   g_bank[12].u_bank.u_sram/A_CLK 5.613
    FAULT clk skew 0.978 ns is over 0.7 ns
    FAULT clk: 0 sinks under 4.4 ns and 3313 over 5.1 ns

The clock leaves of bank 12's SRAM and of partition 3 came out 0.6 ns
later than the rest, which the second layout did not show. The moves of
the repair cells out of the block rows also reach the clock stage's
legalization, and the clock tree was not read further. The change was
taken out, and the release runs on the flow of the second layout
(``top_layout_2.rst``), with the overflow of 346 tracks listed as open.
