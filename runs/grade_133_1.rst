The 133 MHz grade, trial and closure
====================================

The speed grade runs the core clock at 7.5 ns on the database that signs
off at 8.333 ns (implementation plan, section Speed grade). The trial took
release 1.3's RTL unchanged through synthesis and layout at 7.5 ns at both
levels (commit ``01a55fe``), with scan flops, clock gates, the 5% derates
and 0.25 ns of setup uncertainty from the functional SDCs. No path needed
an RTL change. The one layout change, to the top's placement, answers the
top's global-route overflow.

Worst paths by class
--------------------

Slacks are the flow's at the slow corner, read by ``make path-classes-LEVEL``
on the trial build (ideal clocks and estimated wires at placement). The
full lines are in ``excerpts/grade_133_trial_path_classes.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - placement (ns)
     - routed (ns)
     - what closes it
   * - partition
     - accumulator read, SRAM to its read register
     - +0.051
     - +0.201
     - nothing more: the read registers are fixed at the SRAM's output pins
       with no logic in between, and the tree leaves the path 0.2 ns
   * - partition
     - ``u_tof`` square-root stages
     - +0.518
     - +0.373
     - sizing in the flow's repairs
   * - partition
     - ``g_lane`` weight product
     - +0.616
     - +0.581
     - sizing
   * - partition
     - ``column_id`` into ``u_ctrl``
     - +0.266
     - +0.763
     - the budget of 1.0 ns on a port that the top ties
   * - top
     - ``u_capture`` slot index into the alignment lanes
     - +0.285
     -
     - placement and sizing
   * - top
     - ``u_image_out`` beat counter to ``img_data``
     - +0.630
     -
     - placement and sizing
   * - top
     - ``u_align_state`` correlation
     - +0.909
     -
     - none needed

The routed top of a working build of ``49c61b9`` (release 1.3's RTL and
flow, sign-off setup within 3 ps of the release's), timed flat at 7.5 ns
on sign-off's extraction of both levels at the slow corner, missed at one
endpoint: the enable of
the image output's skid gate from ``img_ready``, a clock-gating check at
-0.060 ns. Every other endpoint met, the partitions' read registers at
+0.193 ns and the tightest alignment lane at +0.045 ns. Laid out at 7.5 ns
the gate's input path is repaired with the rest.

Global-route overflow
---------------------

Release 1.3's route stage left 337 tracks of overflow on 317 gcell edges.
On its clean build (``5d113c4``, whose DEF is the release's) 180 tracks lay
on horizontal edges of the crossbar channel, all in one column at x = 2,081
to 2,117 um, and 145 on vertical edges of the upper bank row. None was in
the north strip, whose image pins the README had named as the place. The
trial at 7.5 ns kept the pattern: 173 tracks on 164 edges, 119 of them in
the same column of the crossbar channel.

Cause. The crossbar channel is 219 um high, and the partitions above and
the bank row below leave it only its own Metal3 and Metal5 for horizontal
wires, about 800 tracks across its height. The register file's
configuration words (``elem_x``, ``apod``, ``lag_start``, the pixel grid
and ``t0``, about 460 bits) each feed the sequencer's copy mux and the
register file's read mux. Placement packed both muxes into a block about
70 um wide at x = 2,080 um, with most ``elem_x`` registers east of it, so
that a cut across the channel there crossed 942 nets of placed pins, 348
of them configuration bits. Release 1.2, at 44 tracks, had spread the same
muxes over 500 um, and its worst cut was 752 nets.

Fix. The first cells that read the configuration words, 1,158 of them in
the sequencer and the register file, get 4 free sites on each side in
placement (``flow/greenstone_tfm/place.tcl``, ``reader_padding``), so that
the muxes spread along the channel. The worst cut fell to 819 nets, and
the horizontal overflow to 3 tracks.

.. list-table::
   :header-rows: 1

   * - layout at 7.5 ns
     - first global route (tracks)
     - route stage's last global route (tracks on edges)
     - horizontal / vertical
     - ECO stage setup (ns, the flow's)
   * - release 1.3's placement
     - 364
     - 173 on 164
     - 119 / 54
     - +0.282
   * - configuration readers padded (adopted)
     - 31
     - 51 on 49
     - 3 / 48
     - +0.449
   * - and the 4.8 um gaps between paired SRAMs closed to the global router
     - 50
     - not run
     -
     -
   * - and no rows in the bank corridors within the bank rows
     - 72
     - 148 on 144
     -
     -

A first try at the same cause failed before the fix. The configuration
registers and their first readers went into a region of their own, an
inclusive box nested in the crossbar channel's exclusive fence. The placer
did not hold the nest apart, and its routability check at placement asked
for 928% of the tracks at (1,613, 504) um, 54,440 tracks over 115% in all.
Detailed routing then began on 366,585 violations, and the run was
stopped.

The remaining 48 tracks are vertical edges of the upper bank row, where
the wires between the central and crossbar channels enter the corridors
and the 4.8 um gaps between the paired SRAMs, on gcells that the SRAM edges
cut. Release 1.2's 44 tracks lay at the same places. Two attempts at them
failed. Closing the gaps to the global router moved their wires into the
corridors' mouths, and taking the corridors' rows away moved the repair and
clock buffers that stood there into the channels beside the mouths. The
overflow stays open in ``signoff/pending`` at 51 tracks. Detailed routing
ends with no violation.

Sign-off
--------

The trial's design, with the fix, is release 1.4's (``release_1_4.rst``).
On its release build both levels give SIGNOFF PASS at 120 MHz, with setup
slack of +1.061 ns (partition) and +1.283 ns (top), and meet every layout,
timing, power and physical check at 133 MHz, with +0.228 ns and +0.450 ns.
The accumulator read is the partition's worst path at both grades
(``u_accumulator.captured[42]``), and the top's is the sequencer's gate
window into an alignment lane (``u_sequencer.gate_end[2]`` to
``g_align[4].u_lane.s2_flags[2]``). The skid gate's enable from
``img_ready``, which release 1.3's layout missed at 7.5 ns, meets by
+0.461 ns. Flat
timing across both levels passes at both corners of both grades, and the
``clk`` sinks lie 117 ps and 122 ps inside the slow-corner window.
