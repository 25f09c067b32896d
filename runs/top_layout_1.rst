Top, first layout
=================

The top was taken from placement through the clock tree, routing and an
extracted-wire repair to its GDS, on the partition's hand-off views. Each
stage ran on four threads and took one to four minutes.

Test port budgets
-----------------

The flow frees ``scan_en`` and ``test_mode``, and the functional constraints
gave them no input delay, so the 6,934 scan enables were unconstrained and
the place stage stopped before writing its database. Both ports and the
partition chains' ports now have 1.0 ns in the functional constraints, which
only the flow times. The paths that the free ports open into ``pclk``
registers were then timed as a ``clk`` crossing whose bound counts the
port's own latency, 4.8 ns once the tree was built::

    test_mode -> u_apb_regs.status_copy[209]/RESET_B   -2.732 (recovery, max_delay 8.0)

A constraint file read by the flow alone gives the two ports a ``pclk``
budget as well and takes the crossing through them away. Sign-off keeps
the ports at their modes' constants and does not read it.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - place stage
     - stops on 6,934 unconstrained endpoints
     - writes ``place.odb``, WNS +1.23 ns
   * - clock stage, all modes
     - WNS -2.73 ns, TNS -2,290 ns
     - WNS +0.10 ns

Clock
-----

``clock_tree_synthesis`` builds a balanced tree on each clock (cells of
fanout 8, leaf clusters of 8 within 60 um, no skew on purpose, so timing
repair keeps the tree). The trial tree reached the sinks after 2.15 to
2.63 ns at the slow corner with the partitions' 1.2 ns counted, the bank
SRAMs earliest. Buffers then go in at each clock port, placed in the middle
of the central channel for ``clk`` and beside the register file for
``pclk``, until the mean arrival reaches 4.75 ns: 13 to 21 stages on
``clk`` and 24 to 26 on ``pclk``. The line is sized on the mean rather than
on the longest branch, since the branch to the SRAMs is 0.25 ns shorter and
would otherwise fall under 4.4 ns.

On one placement the branch up the middle partition channel to
``image_out`` came out 0.4 ns early (4.29 ns). Leaves more than 0.15 ns
before the mean now take a buffer in each of up to three rounds.

.. list-table::
   :header-rows: 1

   * - clock, slow corner
     - sinks
     - arrival (ns)
     - skew (ns)
   * - ``clk``, before the leaf rounds
     - 6,378
     - 4.29 to 5.01
     - 0.72
   * - ``clk``, after
     - 6,378
     - 4.66 to 5.01
     - 0.36
   * - ``pclk``
     - 898
     - 4.89 to 4.91
     - 0.02

The fast corner reads the mean ``clk`` arrival at 2.01 ns and ``pclk`` at
2.04 ns, outside the window as design review R12 expects.

Congestion
----------

Global routing of the placed top with its first settings overflowed 6,712
tracks, on 5,212 gcell edges that all had free tracks. The congestion report
put 3,474 of them on vertical edges of the upper bank row and 2,927 on
horizontal edges of the crossbar channel between x = 1,600 and 2,400 um.
The gcell grid showed the cause. Over the SRAMs only TopMetal1 crosses the
row, since the SRAM obstructs Metal2 to Metal4, and TopMetal1 was full. Of
the five corridors the three inner ones were 10 to 15% over on Metal2 and
Metal4, while those at the row ends used half of theirs. Around 1,100 nets
cross the row. The worst paths at global route, 5 ns late, ran between
parts of ``u_sequencer`` through top-level glue that the floorplan had
fenced in the central channel, so they crossed the row twice.

.. list-table::
   :header-rows: 1

   * - change, each on top of the last
     - overflow (tracks)
     - WNS at global route (ns)
   * - first settings
     - 6,712
     - -5.26
   * - TopMetal1 kept whole
     - 4,818
     - -4.21
   * - crossbar channel 170 to 220 um
     - 3,195
     - -8.46
   * - end corridors half the inner width (59.5 um inner)
     - 2,568
     - -3.56
   * - top-level glue in the band of its neighbours
     - 368
     - +0.43
   * - lower adjustments on Metal2 to Metal5
     - 35
     - +0.50
   * - corridor mouths kept free, end corridors 0.3 (66.2 um inner)
     - 51
     - +0.41

What remains lies on gcells cut by an SRAM edge at the corridors and the
4.8 um gaps between paired SRAMs, one or two tracks each. Detailed routing
was started on it and ended with no violation in every run. Zero overflow
was not reached, so this is a departure from the rule of starting detailed
routing only at zero overflow.

Routing and repair
------------------

The route stage puts an antenna diode beside each of the 1,097 partition
input pins and top gates that a partition output drives, repairs limits
and timing at global route, and fills with fill cells only. The first
sign-off of the routed top read 56 SRAM inputs over their 0.595 ns slew
limit (up to 1.12 ns) and seven long register outputs over 300 fF. A
repair at global route with 30% margins and a second one on extracted
wires in the ECO stage brought that to two pins. The bank read registers
had drifted from their SRAMs, and the ECO's buffering of their 172 fF
outputs then cost 0.73 ns, so the 512 registers are now fixed at their SRAM
pins before timing-driven placement.

Sign-off timing of that layout (``--only slack,electrical,clocks``)::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst max_cap66399/X 311.8 fF (at most 300)
    setup_slack_ns=0.18151 hold_slack_ns=0.024698

New RTL
-------

The RTL changed under the layout (the lag discriminator's products and sums,
and a reset on the crossbar's E1 registers), and the top was synthesized
and laid out again. On that netlist the reset nets came out of the ECO
stage as chains of about a hundred buffers from one load to the next::

    fail setup/func/slow_1p08V_125C: -4.9263 ns, rst_n to u_sequencer._1287_/A1; 8 of 15937 endpoints miss
    fail recovery/func/slow_1p08V_125C: -0.62654 ns, u_reset_regs.stage/Q to u_apb_regs.trace_ack/RESET_B; 13 of 2743 endpoints miss
    setup_slack_ns=-4.926 hold_slack_ns=0.037 clock_skew_ns=0.559

The first is the bound on ``rst_n``, which ends at each unit's reset bypass
mux, where case analysis stops the path. The chains come from the repair of
limits on extracted wires. On the routed database the flow reads functional
WNS at -0.52 ns before that repair, and at -4.0 and -4.2 ns after it with
30% and 10% margins, on the register file's reset tree in both. Taking the
chains out and buffering them again gave -1.9 ns for the reset ports alone
and -2.0 ns for every reset tree, so neither was kept.

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless noted
     - first RTL
     - current RTL
   * - setup / hold (fast corner) slack, sign-off
     - +0.18 / +0.025 ns
     - -4.93 / +0.037 ns
   * - ``clk`` arrival, mean over the port registers
     - 4.86 ns
     - 4.76 ns
   * - global routing overflow at the route stage
     - 59 tracks
     - 122 tracks
   * - detailed routing violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0

Whole sign-off
--------------

Two whole runs were made with ``patience = 4`` and without the extra
rules. The first ran on the layout above and took 25 minutes::

    SIGNOFF FAIL greenstone_tfm (not signed off): 24 passed; failed: mutants, structure, crossings, slack, electrical, levels, record
    fail reset/rst_n: presetn to u_reset_apb.stage[0]: stage 1 of 2 must feed one flip-flop of its own clock and nothing else, and feeds scan_out[34], u_reset_apb.stage[1]
    fail unlisted/func: 1594 crossings with no [[crossing]] entry
    fail unread_input: 14 unread inputs not listed under [[allow]]

Scan stitching now ends no chain on a synchronizer's first stage, the
configuration lists the register file's crossings and the unread APB
inputs, and the second run (on the layout rebuilt with the new chain end)
recorded its figures in ``runs/signoff.csv``::

    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  slack        42 of 45 items passed
            fail recovery/func/slow_1p08V_125C: -7.7832 ns, u_reset_regs.stage/Q to u_apb_regs.status_ack/RESET_B; 15 of 2743 endpoints miss
            fail setup/func/slow_1p08V_125C: -0.95014 ns, rst_n to u_apb_regs._5903_/A1; 44 of 15937 endpoints miss
    FAIL  electrical   7 of 19 items passed
    ERROR drc, lvs, power, ir, levels: there is no file build/signoff/tfm_partition/report.json

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - drc, lvs, antenna, routing
     - pass
     - pass (drc and lvs in a run of their own)
   * - power, ir
     - pass, 160 mW
     - not judged
   * - slack
     - setup -4.93 ns, hold +0.037 ns
     - setup -7.78 ns (recovery), hold +0.028 ns
   * - electrical
     - 8 items fail, 2 pins
     - 12 items fail, up to 7 pins

The partition's own whole run was in progress during the second run, and
its report was absent, so the checks that read it errored. A run of drc,
lvs, power, ir and levels alone followed: drc and lvs passed, and the others
errored again for the same reason. The first whole run had passed power and
ir on the previous layout. Both runs leave the reset trees'
buffer chains open, which the pending list records with the electrical
misses.
