Release 2.0
===========

Release 2.0 is commit ``2e7da7c``. It adds the memory test of the twenty
SRAMs through their BIST ports and the sequencer's fix of design review
M2, and lays out both levels again from synthesis, closed at 7.5 ns as in
release 1.4 (``doc/plan.rst``, section Memory test).

``make signoff THREADS=13 SIGNOFF_FLAGS=--release`` ran once on a clean
clone of ``2e7da7c`` with an empty build folder. It built both levels from
synthesis to GDS, ran the sign-off command's release bars on the
partition's two configurations side by side and then on the top's, and
then the project's checks, in 104 minutes. ``runs/signoff.csv`` had
been recorded on the same layout before (commit ``a627513``), and the
record check compared every figure with it. The final DEFs are byte for
byte those of the layout's last trial build::

    9fff1a528de108e3893238af883cefb8  build/tfm_partition/final/tfm_partition.def
    bf928ecf0fb3d59dbc6c999989080729  build/greenstone_tfm/final/greenstone_tfm.def

Sign-off
--------

Excerpt ``runs/excerpts/release_2_0_signoff.txt``::

    SIGNOFF PASS tfm_partition-133mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS greenstone_tfm-133mhz: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults

Each run is a release run, in which nothing may stay open, so both grades
are signed off. ``signoff/pending`` keeps two rows of the project's own,
the fast-corner insertion window and the overflow, which the sign-off
command does not judge.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfm_partition`` 120 / 133 MHz
     - ``greenstone_tfm`` 120 / 133 MHz
   * - setup slack, slow corner
     - +1.160 / +0.327 ns (release 1.5: +1.061 / +0.228)
     - +1.070 / +0.299 ns (release 1.5: +1.283 / +0.450)
   * - hold slack, fast corner
     - +0.084 ns
     - +0.100 ns
   * - power on the workload
     - 18.46 / 20.45 mW (goals 19.4 / 21.5)
     - 139.57 / 154.53 mW (goals 141.7 / 157.4)
   * - static IR drop
     - 0.041% / 0.046%
     - 0.453% / 0.503%
   * - cells, sign-off's synthesis (ceiling 34,000 each)
     - 17,453
     - 30,935
   * - bench runs, Verilator, all pass
     - 12, 36.3 / 38.3 s
     - 12, 37.3 / 37.5 s
   * - gate-level runs, synthesized and final netlists, 4 starts each
     - 24 of 24 / 24 of 24
     - 24 of 24 / 24 of 24
   * - coverage, lines and branches
     - 98.9%, 97.6%
     - 99.2%, 98.0%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 20 of 20

The top's worst setup path at 120 MHz is the ``START`` bit of the held
command word (``u_apb_regs.clear_bits[5]``) into the controller's result
register, a crossing that the command's synchronized request qualifies, and
at 133 MHz an alignment lane's path from a lag register. The
gate-level runs include ``cadence`` with ``mbist``, so the stuck bits and
the ``A_BIST_EN`` rule of the project's SRAM models acted on both
netlists of both levels. The top's one surviving mutant is the crossbar's
of release 1.5, which ``make check-survivors`` catches.

Record. The record runs before the release renewed every figure but the
top's power, since the top's power check reads the partitions' power from
a whole run of the partition, which those runs did not make. The top's
power therefore stood at release 1.5's 138.26 and 153.09 mW in the record,
and the release run's 139.57 and 154.53 mW lie within the
record check's 2% of them. ``signoff run --record --only power`` on the
release build then wrote the top's power into ``runs/signoff.csv``
(commit ``d7aa1cc``).

Memory test
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz
     - 133 MHz
   * - test length, ``BUSY``, ``clk`` cycles
     - 10,251 (85.4 us)
     - 10,251 (76.9 us)
   * - ``FIGURE mbist_cycles``, sign-off bench, from the ``START`` write's
       completion to the first read with ``DONE``
     - 10,243
     - 10,267
   * - accumulator read at 7.5 ns, slow corner, partition sign-off
     -
     - +0.3274 ns (release 1.5: +0.2282 ns)
   * - cells added, synthesis
     - top 1,365, partition 289
     -
   * - power on the locked workload, top and partition
     - 139.57 and 18.46 mW (goals 141.7 and 19.4)
     - 154.53 and 20.45 mW (goals 157.4 and 21.5)

The test length is the count of the interface's rule, from the cycle in
which the core takes ``START`` to the one in which ``DONE`` rises: one
idle cycle, 20 x 512 operations, four cycles of the last compares, and the
partitions' results through their registered ports. The bench's figure
counts from the write's completion to a read of a status copy, so it moves
with the phase of the clocks (``doc/verification.rst``, section Release
2.0).

Layout of the memory test
-------------------------

Both levels were laid out again from synthesis, closed at 7.5 ns as in
release 1.4. Three runs of the top and two of the partition led to the
release's layout. Each row below is one run, in build folders of their
own, before the release build.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top 1
     - the memory test's RTL, its drivers fixed at the SRAM pins, the
       controller in the crossbar channel
     - ``clk`` sinks 4.230 to 5.271 ns after the ECO stage, outside the
       window and 1.04 ns apart; 546 tracks of overflow at the route
       stage's second global route
   * - top 2, partition 1
     - ``A_BIST_CLK`` off the tree builder's sinks, joined to ``A_CLK``'s
       leaf after the tree
     - ``clk`` sinks 4.412 to 4.983 ns; 442 tracks of overflow; the
       partition's accumulator read at 7.5 ns 0.185 ns, below release
       1.5's 0.228 ns
   * - top 3, partition 2
     - the accumulator's read registers clocked one buffer later
     - accumulator read 0.327 ns; ``clk`` sinks 4.451 to 5.042 ns; 37
       tracks of overflow; setup +0.300 ns and hold +0.100 ns after the
       ECO stage

Clock. With ``A_BIST_CLK`` on the ``clk`` net from the start, the tree
builder took the sixteen bank SRAMs twice over, and clustered their second
clock pins with sinks up to 1.2 mm away (``clknet_leaf_75_clk``, 1,170 um
of wire on a ``sg13g2_buf_4``). The tree read 4.536 to 4.965 ns on
estimates and spread to 1.04 ns on extracted wires, which the delay lines
cannot take back. ``flow/memory_test.tcl`` now takes each SRAM's
``A_BIST_CLK`` off its net before the tree is built and connects it to
the net of its ``A_CLK`` once the tree stands, so both pins share one
leaf, as the plan's tie asks.

Accumulator read. The partition's second tree left the SRAM one level
deeper than release 1.5's (``clkbuf_leaf_3_clk``, seven levels), so its
clock came 88 ps later while the read registers' came 45 ps later, and the
read at 7.5 ns fell from 0.228 ns to 0.185 ns::

    release 1.5  u_accumulator.u_sram/A_CLK 1.040  captured[42]/CLK 8.660  slack 0.2282
    run 1        u_accumulator.u_sram/A_CLK 1.128  captured[27]/CLK 8.705  slack 0.1853
    run 2        worst setup 0.3274 ns, u_accumulator.u_sram to captured[18]

The clock gate of the read registers (``u_accumulator.u_read_gate``) now
takes its clock through one ``sg13g2_buf_4`` (``read_clock_delay``,
``flow/tfm_partition/clock.tcl``). The registers' own loads, the adder
into ``request_data`` and the readout port, keep over 3 ns, and the
partition's worst hold stays +0.084 ns.

Overflow. The first two top runs left 546 and 442 tracks of overflow at
the route stage, in the upper bank row's corridors (vertical, x near 900,
1,800 and 2,700 um). Of the nets that ran up the corridor at x = 900 um,
98 belonged to ``scan_en``'s buffer tree, against 19 in release 1.5, which
the route stage's repair had rebuffered with inverters after the tree read
-2.6 ns on the router's wires. The third run, whose top netlist differs
from the second only in the partition's timing views, left 42 and then 37
tracks, below release 1.5's 51. The earlier runs' overflow was not traced
further than the scan enable's tree, so the figure is taken as sensitive
to placement, and the row in ``signoff/pending`` stays. The release build
reproduced the third run's DEFs byte for byte.


Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``checks-tfm_partition``
     - 5 passed: insertion (skew 0.354 ns slow), TopMetal2, scan (6
       chains, at most 523 flops), spares (275, 1.36%), pins (the three
       memory test pins on the south edge)
   * - ``checks-greenstone_tfm``
     - 14 passed, 1 failed. Insertion fails at the fast corner alone (clk
       1.810 to 2.167 ns, R12, listed), and at the slow corner clk runs
       4.453 to 5.094 ns and pclk 4.732 to 4.776 ns. Flat timing passes at
       both corners of both grades (setup +1.07 and +0.299 ns), and no
       path meets its partition budget yet fails flat. The four-state
       bench passes all twelve runs at both grades, the four-state reset
       check finds ``MBIST_STATUS`` and the memory test's controls known,
       the runs with ``pclk`` at 20.011 ns, ``mbist`` among them, pass at
       both grades, and ``check-survivors`` shows both mutants failing
   * - ``lockstep``
     - 3 of 3 seeds stopped: the base, release 1.3's RTL, was built from
       the current file list, which names ``mbist_ctrl.sv``. Fixed after
       the release (commit ``341cbe2``); see below
   * - ``check-scripts-fail``
     - 21 of 22 bad inputs failed their checks as they must. The power
       breakdown, which ``check-scripts-fail`` runs on the build's true
       figures first, stopped at ``mbist_busy``, which matched no unit
       rule. Fixed after the release (commit ``ba32a35``)

After the release, on the release build: ``make lockstep`` with the base
built from its own file list gave 0 of 3 seeds failed, 0 mismatches in about 10^6 ``clk`` cycles each (2,350, 2,321 and 2,501 APB accesses, 27, 22 and 36 core resets), the base being release 1.3's RTL, and ``bad-lockstep`` found 1,081 mismatches in its 10^5 cycles, as it must. The power breakdown adds up at
both levels. The insertion check now counts each SRAM's ``A_BIST_CLK``
beside its ``A_CLK`` (commit ``0629335``): the slow-corner report has
19,375 ``clk`` sinks, the twenty test clock pins at their ``A_CLK``'s
arrival, and passes with the same range, and ``bad-insertion-test-clock``,
with the partition's pin tied low, fails it.

Hand-off
--------

``make handoff`` at ``2e7da7c`` on the release build wrote 30 views and
their manifest, ``build/handoff/manifest.csv``. Its first column names
hand-off release 2.0, and every view names layout release 2.0, no ECO and
commit ``2e7da7c``. The partition's LEF and both of its Liberty views
gain ``mbist_start``, ``mbist_busy`` and ``mbist_fail``. ``make
port-budgets`` on the same build wrote ``doc/port_budgets.rst`` with the
23 ports, and ``make picture-bands`` the picture in the README.

What went unchecked
-------------------

The fast-corner insertion window (R12) stays open. The slow-corner window
keeps 6 ps at its high end, where the delayed read registers of the
accumulators stand. The overflow is 37 tracks, and two earlier layouts
showed it sensitive to placement. The release run's own lockstep and
power breakdown could not run (above); both ran afterwards on the same
build. The bench's figure ``mbist_cycles`` is poll-based, and the refusal
of ``START`` for a held pair and for a copy is reached only with
``FRAME_EN`` at 1 (``doc/verification.rst``, section Release 2.0). The
sign-off bench's twelve runs take about 37 s of their 40 s.
