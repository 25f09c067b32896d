Partition, reset slack at the port budgets
==========================================

The partition timed alone at its port budgets, slow corner, lost 1.144 ns
of recovery slack on ``rst_n`` from release 1.0 (commit ``1721573``, 2.242 ns)
to release 1.1 (commit ``f8b0d42``, 1.098 ns). Both figures were timed again
with sta on each release's sign-off netlist and slow-corner parasitics with
the same constraints, and they match the flat check's logs to the
picosecond. The release 1.0 partition was built again from ``1721573``,
and its final DEF is the one that release 1.0's sign-off read.

Cause
-----

The reset buffer tree was deeper, and nothing else on the path moved
by more than 40 ps. The worst path of release 1.0 passed 9 buffers from
the port to ``u_ctrl.t0[0]``. Release 1.1's worst path passed 16 buffers to
``u_ctrl.pix_dx[2]`` (both flops are ``sg13g2_sdfrbpq_1``). The first five
of these 16 buffers stand in series right after the port and drive one or
two loads each. After them comes a chain of ``sg13g2_buf_1`` and
``sg13g2_buf_2`` buffers that each drive up to seven flops and the next
buffer. Both trees reach the same 605 ``RESET_B`` pins, with 104 and 109
buffers. The budget (2.5 ns against the
register nearest the mean clock arrival) is the same in both, and so are
the uncertainty and the derates.

Both placements leave a reset tree of this kind, 12 buffers deep in
release 1.0 and 16 deep in release 1.1. In release 1.0 the clock stage's
setup repair rebuilt it. That repair removed 248 buffers and resized 793
cells, and the reset path came down to 9 buffers.
In release 1.1 the repair started at a WNS of 0.492 ns on
``u_ctrl.pix_dx[2]/RESET_B``. Its buffering moved the worst endpoint to
``u_accumulator.captured[2]/D``, and timed in full the repair ended at
0.417 ns. The router then took back the whole repair, since it had ended
worse than it began. It kept no buffer removal and no resizing, and the
reset tree stayed as placement had left it. The route stage's repair
found no setup violation, and the tree kept its 16 levels.

The via resistance is not the cause. Sign-off's extraction, run again on
both final DEFs, gave exactly the same parasitics with the platform's cut
resistance (2 ohm) as with the technology LEF's (20 ohm), line for line
apart from the date. Both
releases are timed on the LEF's values, and neither slack moves with the
setting. On the placement estimates the setting moves the reset path by
4 to 6 ps at every stage of both releases. Wires make up 31 ps of the
release 1.0 path and 55 ps of release 1.1's, so no resistance in them
can account for 1.14 ns. Removing the LEF values from the estimates
brought the slack back to 1.961 ns. Removing the spare cells or going back
to release 1.0's scan stitching did the same, at 2.398 and 1.869 ns. Each
of the three changes moves placement, and that decides whether the
repair's result is kept. None of them is the cause on its own.

Fix
---

The release 1.1 layout meets the budget with 1.098 ns alone and 1.49 ns
flat, so it needs no change. The slack is lost when the clock stage's
setup repair is taken back, so the repair of the reset tree has to be
kept whether or not the rest of the repair is. In a scratch copy of
``f8b0d42``, one more call after the clock stage's repair did this:

::

    repair_timing -setup -sequence unbuffer,size -setup_margin 1.0

The first repair was taken back as in the release. The second one removed
169 buffers and resized 1,219 cells, and the reset path came down to 12
buffers with 2.234 ns of slack. The route stage's own worst setup slack
was 0.820 ns (release 1.1: 0.805 ns) and its worst hold slack was 0.102 ns
(0.101 ns). The partition's flow was not changed.

Path comparison
---------------

Worst ``rst_n`` path, sign-off netlist and slow-corner parasitics, times in
ns. The slack terms add up to the 1.144 ns loss.

.. list-table::
   :header-rows: 1

   * - term
     - release 1.0
     - release 1.1
     - change in slack
   * - endpoint
     - ``u_ctrl.t0[0]``
     - ``u_ctrl.pix_dx[2]``
     -
   * - reference register's clock arrival (launch)
     - 1.217
     - 1.234
     - -0.017
   * - port budget
     - 2.500
     - 2.500
     - 0
   * - port to ``RESET_B``
     - 2.943
     - 4.072
     - -1.129
   * - buffers on the path
     - 9
     - 16
     -
   * - of which cell delay / wire delay
     - 2.911 / 0.031
     - 4.015 / 0.055
     -
   * - capture clock latency at the endpoint
     - 1.120
     - 1.084
     - -0.036
   * - recovery time
     - 0.301
     - 0.263
     - +0.038
   * - clock uncertainty
     - 0.250
     - 0.250
     - 0
   * - slack
     - 2.242
     - 1.098
     - -1.144
   * - reset tree: buffers, reset pins
     - 104, 605
     - 109, 605
     -
   * - reset tree: extracted wire capacitance, resistance
     - 1.473 pF, 38.9 kohm
     - 1.548 pF, 40.4 kohm
     -

First stages of each path (fanout, cap, slew, delay, time)::

    release 1.0
         1    0.039    0.082    0.054    3.771 ^ rst_n (in)
         3    0.046    0.055    0.152    3.923 ^ load_slew2719/X (sg13g2_buf_8)
         2    0.026    0.096    0.172    4.102 ^ load_slew2741/X (sg13g2_buf_2)
         6    0.032    0.211    0.267    4.372 ^ rebuffer1269/X (sg13g2_buf_1)
    release 1.1
         1    0.003    0.033    0.004    3.738 ^ rst_n (in)
         1    0.005    0.045    0.104    3.842 ^ rebuffer1340/X (sg13g2_buf_1)
         2    0.022    0.149    0.191    4.033 ^ rebuffer1245/X (sg13g2_buf_1)
         1    0.019    0.079    0.204    4.240 ^ load_slew2594/X (sg13g2_buf_2)
         1    0.012    0.087    0.162    4.404 ^ load_slew2698/X (sg13g2_buf_1)
         2    0.023    0.088    0.183    4.588 ^ load_slew2595/X (sg13g2_buf_2)
         4    0.035    0.124    0.214    4.805 ^ load_slew2693/X (sg13g2_buf_2)

Clock stage setup repair, the router's table (WNS in ns, worst endpoint)::

    release 1.0     0 |    0.142 | u_pass_gate.u_cell/SCE
                final |    0.856 | u_accumulator.captured[2]/D     kept
    release 1.1     0 |    0.492 | u_ctrl.pix_dx[2]/RESET_B
                   2b |    0.389 | u_accumulator.captured[2]/D
                final |    0.492 | u_ctrl.pix_dx[2]/RESET_B        taken back

Runs
----

Each trial is the partition of a commit, built from a scratch copy with
one change to the flow, extracted as sign-off extracts and timed as above.
Both releases were built again this way, and they reproduced 2.242 and
1.098 ns exactly. Stage figures are OpenROAD's placement estimates of each
stage's DEF with the LEF's cut resistance, so they read a little apart
from the router's own figures.

.. list-table::
   :header-rows: 1

   * - build
     - place stage: slack, buffers
     - clock stage: slack, buffers
     - final: slack, buffers
     - clock stage repair
   * - release 1.0, ``1721573``
     - 1.922, 12
     - 2.038, 9
     - 2.242, 9
     - kept
   * - release 1.1, ``f8b0d42``
     - 0.622, 16
     - 0.518, 16
     - 1.098, 16
     - taken back
   * - ``f8b0d42`` without the LEF's cut resistance in the estimates
     - 1.313, 15
     - 1.888, 9
     - 1.961, 9
     - kept
   * - ``f8b0d42`` without spare cells
     - 0.625, 16
     - 2.083, 9
     - 2.398, 9
     - kept
   * - ``f8b0d42`` with release 1.0's scan stitching
     - 1.446, 13
     - 1.613, 11
     - 1.869, 11
     - kept
   * - ``f8b0d42`` with a second setup repair at the clock stage
     - 0.622, 16
     - 2.167, 12
     - 2.234, 12
     - first taken back, second kept

Via resistance on the final layouts, rst_n slack in ns:

.. list-table::
   :header-rows: 1

   * - layout
     - extracted, 20 ohm cuts
     - extracted, 2 ohm cuts
     - estimates at the clock stage, 20 / 2 ohm
   * - release 1.0
     - 2.242
     - 2.242
     - 2.038 / 2.044
   * - release 1.1
     - 1.098
     - 1.098
     - 0.518 / 0.522

The run's scripts were kept outside the repository: each trial was a copy
of the commit's tree with one line of the partition's flow edited, built
with ``make views-tfm_partition THREADS=4``, extracted with the kit's rules
and timed in sta with the flat check's constraints. Each session ran on
four threads.

Not checked
-----------

* Only the slow corner was timed. Hold on ``rst_n`` (0.544 and 0.550 ns)
  hardly moved, and the fast corner was not looked at.
* Why the release 1.1 repair made ``u_accumulator.captured[2]/D`` worse was
  not traced.
* The second repair was tried on one build. Sign-off, the project's checks
  and the top's flat timing were not run on it, and its 1,219 resized cells
  may change power, IR drop and the hold margins of the partition's ports.
* Routed wire lengths of the reset nets were not measured. The extracted
  capacitance of the tree stands in for them.
* Each trial ran once. The two rebuilt releases matched their release
  figures exactly, so the builds are taken to be repeatable.
