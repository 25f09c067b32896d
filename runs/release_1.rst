Release 1.0
===========

``make signoff THREADS=8`` ran once on a clean clone of commit ``1721573``
with an empty build folder. It built both levels from synthesis to GDS,
ran the sign-off command on each and then the project's checks. It took
about 100 minutes on a shared machine, the partition's sign-off twice
(since fixed, commit ``f64607c``).

Sign-off
--------

Both levels pass::

    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_lanes=4 bench_pass_cycles=4131 synth_cells=17132 cell_area_um2=3.5597e+05 power_mw=21.767 setup_slack_ns=0.9259 hold_slack_ns=0.076136
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_lanes=4 bench_pass_cycles=4131 synth_cells=29744 cell_area_um2=8.3298e+05 wire_length_um=6.1574e+06 power_mw=160.69 setup_slack_ns=0.35068 hold_slack_ns=0.081765

The layout figures equal those of the runs at ``a5ed100`` and ``ac9cfe8``
to the last digit, so the flow repeats exactly from a clean build. The top's
power is 160.7 mW against 159.9 mW before, since the workload run now also
drives the marker bursts that measure the pass.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfm_partition``
     - ``greenstone_tfm``
   * - setup slack, slow corner
     - +0.926 ns
     - +0.351 ns
   * - hold slack, fast corner
     - +0.076 ns
     - +0.082 ns
   * - power, workload
     - 21.8 mW
     - 160.7 mW
   * - static IR drop
     - 0.031%
     - 0.45%
   * - line and branch coverage
     - 100%, 100%
     - 99.5%, 98.7%
   * - mutants caught
     - 100%
     - 96.7%
   * - throughput, (pass_cycles - 64) x lanes
     -
     - 16,268 (4,131 cycles)

Project checks
--------------

Every check of the first pass failed before it ran, because the check
loops wrote their logs into ``build/checks``, which a clean build does not
have::

    /bin/sh: 3: cannot create build/checks/bad-equiv-greenstone_tfm.log: Directory nonexistent
    checks-greenstone_tfm: 0 passed, 8 failed

The loops now make the folder (commit ``5d0ca51``), and the checks ran again
in the same build folder at that commit.

::

    checks-tfm_partition: 4 passed, 0 failed
    check-insertion-greenstone_tfm: fail, see build/checks/check-insertion-greenstone_tfm.log
    checks-greenstone_tfm: 7 passed, 1 failed
    check-scripts-fail: 10 passed, 0 failed

The one failing check is the insertion window at the fast corner, the
listed miss of design review R12 (``clk`` 1.864 to 2.111 ns, every sink
under 4.4 ns). At the slow corner the same check passes with the figures of
``excerpts/greenstone_tfm_flat_checks_2.txt`` (4.408 to 4.958 ns, skew
0.550 ns), and flat timing passes at both corners. ``make signoff``
therefore exits with a failure, as it must while a check fails.

Hand-off views
--------------

``make handoff`` in the same build folder, at commit ``5d0ca51``, wrote the
26 views of both levels and ``build/handoff/manifest.csv`` in 27 s without
rerunning any stage of the layout.

Release bars
------------

``signoff run --release`` on each level, in the release's build folder at
commit ``5d0ca51`` (whose flow, constraints, RTL and testbench are those of
``1721573``), each with an output folder of its own::

    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_pass_cycles=4131 synth_cells=29744 power_mw=160.69 setup_slack_ns=0.35068 hold_slack_ns=0.081765 pass_lane_cycles=16268

Both levels meet the release bars. The fast-corner insertion window stays a
listed miss of the project's own check (design review R12), which the
sign-off command does not judge.
