Fixes after release 2.0
=======================

Two defects of release 2.0 were mended in the RTL, and the project's
insertion check was made to read the window with OCV. The partition's RTL
did not change, and its layout is release 2.0's byte for byte. The top was
laid out again from synthesis with the same flow and signed off in all
four configurations.

Defects
-------

Closing pair. The sequencer loaded its held flag at the close of a
closing pair's second capture from the level of ``FRAME_EN`` in that
cycle, so a fall that a rise had undone before the close was forgotten.
The pair was held, the frame that the rise started ran its pass first, a
trace read waited for that pass, and markers after the readout counted
``OVERRUN``. A flag (``second_kept``) now records that ``FRAME_EN`` stayed
high from the second capture's opening, and the pair is held only with it
(commit ``ced863c``). The run ``stalls`` closes three frames with a
repeated index and checks each readout's aftermath. On the sequencer of
``a017b3d`` it fails (``make bad-closing-pair``)::

    FAIL 661119.6 ns: trace read in the readout after FRAME_EN was cleared and set in the closing pair's second capture did not complete within 122 cycles of the readout's end
    FAIL 696883.7 ns: a marker of the other polarity 300 cycles after the readout after FRAME_EN was cleared and set in the closing pair's second capture counted UNPAIRED 0, DISCARDED 0, OVERRUN 1, expected 1, 0, 0
    FAIL 782043.7 ns: a pair of index 3 closed the frame that FRAME_EN's rise in a closing pair's second capture started, so that index counted as run in it

On the fix the trace reads complete 53 to 56 cycles after the readout.

Core reset into the register file. The register file's view of the core
reset came from a ``pclk`` synchronizer whose asynchronous clear was the
core reset, so its assertion reached the access state, ``clear_request``,
``trace_request_reg``, ``apb_pready``, ``apb_pslverr`` and the command
registers through separate cones at any point of the ``pclk`` cycle. The
synchronizer now takes the core reset as data and is cleared by the APB
reset, so every ``pclk`` register sees the assertion at the same edge,
the second ``pclk`` rise after it (commit ``119df35``). Zero-delay
simulation cannot show the split. The crossing check shows the structure:
with the entry for ``u_reset_regs.stage`` narrowed from the reset scheme
to the synchronizer scheme, release 2.0's netlist fails it::

    FAIL  crossings    7 of 9 items passed, 41 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_reset_regs.stage (clk) to u_apb_regs.u_core_running.second (pclk)

and the new netlist passes it (9 of 9). The interface specification now
states the latency (Resets). The bench's core reset sweep, written to the
old wording, failed on the new RTL (``STATUS write completed without
apb_pslverr with rst_n falling 18 cycles into a STATUS write of 27.6
cycles``, and a ``STATUS`` read in the reset returning the last
snapshot). It now judges every access near a core reset by the ``pclk``
rise at which it completes: either outcome up to the fourth rise after the
fall, the in-reset outcome after it, the running outcome before the fall.
``make bad-core-reset-window``, a register file that sees the reset three
rises later, fails it. The lockstep bench's base, the RTL before release
1.3's clock gates, takes the same synchronizer, since on the old view all
three seeds mismatched on the APB outputs after core resets (369, 6 and 6
mismatches); with it, 0 mismatches.

Insertion window with OCV
-------------------------

The check removed the derates before it measured. It now reads each sink's
early arrival with the early derate against the window's low end and its
late arrival with the late derate against the high end, and the skew from
the two. On release 2.0's layout the slow corner read ``clk`` 4.453 to
5.094 ns without derates and reads 4.230 to 5.349 ns with them, skew
1.119 ns. The window and the skew are therefore missed at the slow corner
too, and ``signoff/pending`` lists both corners.

Layout
------

The top's synthesis gained 32 cells. Placement, tree and routing ran as
for release 2.0. The clean checkout's build reproduced the first build's
top DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - this layout
   * - setup slack, slow corner, 120 / 133 MHz
     - +1.070 / +0.299 ns
     - +1.456 / +0.623 ns
   * - hold slack, fast corner
     - +0.100 ns
     - +0.100 ns
   * - cell area without SRAMs
     - 907,485 um2
     - 893,222 um2
   * - wire length
     - 5,835,440 um
     - 5,715,900 um
   * - global-route overflow before detailed routing
     - 37 tracks on 37 edges
     - 50 tracks on 49 edges
   * - flat ``clk`` insertion, slow corner, without derates
     - 4.453 to 5.094 ns
     - 4.421 to 4.991 ns
   * - the same with derates
     - 4.230 to 5.349 ns, skew 1.119 ns
     - 4.200 to 5.240 ns, skew 1.040 ns

Runs
----

Three builds decided this revision (rows 57 to 59 of the run table).
Release 2.0's RTL and flow, rebuilt from a clean build on this machine,
gave release 2.0's DEFs and figures, and served for the two figures before
the fixes above: the insertion window with derates and the crossing check
with the narrowed entry. The first build of the fixes laid out the top
once; its partition sign-off failed the bench on ``resets core_sweep``
(the sweep still expected the old view of the core reset), so it was
stopped before the top's sign-off, and its top was judged with ``--only``
runs (setup +1.456 ns, hold +0.100 ns, crossings 9 of 9). That run's
DRC (4,096 off-grid ``metal1_pin`` shapes at the partitions' SRAM pins)
and LVS (nothing showed the partition clean) failed, because the
partition's sign-off folder then held only a timing run, as in release
1.3's trial; in the sign-off build, after the partition's whole runs, both
pass. The sign-off build below reproduced its top DEF byte for byte.

Sign-off
--------

``make signoff THREADS=13`` started on a clean clone of ``86e9596`` with an
empty build folder. It built both levels from synthesis to GDS; the top's
DEF equals that of the first build of this layout byte for byte. The
partition's two configurations ran first::

    SIGNOFF PASS tfm_partition-133mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Their figures equal release 2.0's: setup +1.160 / +0.327 ns, hold
+0.084 ns, 18.46 / 20.45 mW, coverage 98.9% and 97.6%, mutants 30 of 30
and 19 of 20. The sign-off bench's runs took 60 s and 55 s in all, over
the 40 s that the command asks for (release 2.0: 36.3 and 38.3 s on an
earlier machine).

The top's figures had moved beyond the record check's 2% (setup +1.456
against +1.070 ns, wire length 2% shorter), so before the top's runs the
make was stopped after the partition's, the top's figures were recorded
with ``signoff run --record --only size,placement,routing,timing`` on a
build of the same layout (commit ``c375cb7``), and the record was placed
in the clone. The top's two configurations then ran side by side, and the
project's checks beside them. The power record runs, started beside them,
were stopped to leave memory for the top's compiles, after two compiles
of a CI run on the same machine had been killed for want of memory, so the
top's power record keeps release 2.0's figures.

Project checks: ``checks-tfm_partition`` 5 of 5 pass (insertion skew
0.477 ns slow with derates, TopMetal2, scan, spares, pins), and
``lockstep`` finds 0 mismatches in each of 3 seeds. ``checks-greenstone_tfm``
gives 14 passed and 1 failed: the insertion check, on the windows of both
corners and the slow corner's skew (listed). Flat timing passes at both
corners of both grades, its worst setup the partition's (+1.160 and
+0.327 ns) and its worst hold +0.084 ns; the twelve bench runs pass in the
four-state simulator at both grades, and so do the ``pclk`` runs and the
survivors' check. Spares 824 and 309 tie cells, 2.38%, every flop within
134 um of each kind; scan 9 ``clk`` chains of at most 756 flops and 2
``pclk`` chains; TopMetal2 42 straps, no fault.

The top's two configurations ran side by side for about 2 hours 10
minutes, beside the project's checks::

    SIGNOFF PASS greenstone_tfm-133mhz: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults

Excerpt ``runs/excerpts/fixes_2_0_signoff.txt``. ``check-scripts-fail``
then found every bad input failing its check (25 of 25, ``bad-closing-pair``
and ``bad-core-reset-window`` among them).

.. list-table::
   :header-rows: 1

   * - figure
     - ``greenstone_tfm`` 120 / 133 MHz
     - release 2.0
   * - setup slack, slow corner
     - +1.456 / +0.623 ns
     - +1.070 / +0.299 ns
   * - hold slack, fast corner
     - +0.100 ns
     - +0.100 ns
   * - power on the workload
     - 138.90 / 153.80 mW (goals 141.7 / 157.4)
     - 139.57 / 154.53 mW
   * - static IR drop
     - 0.429% / 0.475%
     - 0.453% / 0.503%
   * - bench runs, Verilator, all pass
     - 12, 55.7 / 56.6 s
     - 12, 37.3 / 37.5 s
   * - coverage, lines and branches
     - 99.2%, 98.0%
     - 99.2%, 98.0%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The top's worst setup path is now an alignment lane's multiply at both
grades; the ``START`` bit's path that limited release 2.0 at 120 MHz
gained with the new placement. The record check compared every figure:
the power record still holds release 2.0's figures, and the run's lie
within its 2%.

What went unchecked
-------------------

No release run was made, so the release bars did not run, and ``make
handoff`` did not run. The power record was not renewed. The bench takes
55 to 60 s on this machine against the 40 s that the sign-off command
asks for; release 2.0 ran in 37 s on an earlier machine, and the
unchanged testbench was not timed here. The insertion window and skew
with OCV are missed at the slow corner and the window at the fast corner.
