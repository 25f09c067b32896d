Release 1.1
===========

``make signoff THREADS=8`` ran once on a clean clone of commit ``f8b0d42``
with an empty build folder. It built both levels from synthesis to GDS,
ran the sign-off command on each and then the project's checks, in 56
minutes on a shared machine. Both final DEFs are byte for byte those of the
working build at ``6038645``, whose later commits change only the record of
sign-off's figures, so the flow repeats exactly.

Sign-off
--------

Both levels pass::

    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_lanes=4 bench_pass_cycles=4131 synth_cells=17132 die_area_um2=9.0868e+05 core_area_um2=8.9414e+05 cell_area_um2=3.5982e+05 wire_length_um=8.1452e+05 power_mw=21.631 period_ns=8.333 setup_slack_ns=0.8377 hold_slack_ns=0.089957 timed_endpoints=14046 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_lanes=4 bench_pass_cycles=4131 synth_cells=29744 die_area_um2=6.9774e+06 core_area_um2=6.6917e+06 cell_area_um2=8.2853e+05 wire_length_um=5.4743e+06 power_mw=157.5 period_ns=8.333 setup_slack_ns=0.4402 hold_slack_ns=0.09374 timed_endpoints=37622 exceptions=16 excepted_endpoints=7482 max_delays_ns=36.333 pass_lane_cycles=16268

The lines of every check of both levels are in
``excerpts/release_1_1_signoff.txt``.

Release 1.0 (``release_1.rst``) beside release 1.1. Cells are the standard
cells of the final DEF without fill, spares included. The flat figures come
from the project's checks on sign-off's parasitics, without derates for the
windows.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfm_partition`` 1.0
     - ``tfm_partition`` 1.1
     - ``greenstone_tfm`` 1.0
     - ``greenstone_tfm`` 1.1
   * - setup slack, slow corner
     - +0.926 ns
     - +0.838 ns
     - +0.351 ns
     - +0.440 ns
   * - hold slack, fast corner
     - +0.076 ns
     - +0.090 ns
     - +0.082 ns
     - +0.094 ns
   * - power, workload
     - 21.8 mW
     - 21.6 mW
     - 160.7 mW
     - 157.5 mW
   * - static IR drop, VDD and VSS
     - 0.031% and 0.031%
     - 0.036% and 0.029%
     - 0.451% and 0.454%
     - 0.437% and 0.400%, fed only at the die edges
   * - cells, synthesis
     - 17,132
     - 17,132
     - 29,744
     - 29,744
   * - cells, final layout
     - 19,623
     - 19,998
     - 45,252
     - 44,124
   * - spare cells and their tie cells
     - none
     - 208 and 78, 1.43%
     - none
     - 792 and 297, 2.47%
   * - cells driving nothing, spares aside
     - 6
     - 0
     - 0
     - 0
   * - wire length
     - 0.809 m
     - 0.815 m
     - 6.16 m
     - 5.47 m
   * - overflow before detailed routing
     - 0
     - 0
     - 346 tracks on 211 edges
     - 44 tracks on 44 edges
   * - flat ``clk`` window, slow corner
     -
     -
     - 4.408 to 4.958 ns, skew 0.550 ns
     - 4.531 to 4.934 ns, skew 0.402 ns
   * - flat ``pclk`` window, slow corner
     -
     -
     - 4.890 to 4.933 ns
     - 4.729 to 4.771 ns
   * - partition clock pins, spread, slow corner
     -
     -
     - 0.330 ns
     - 0.024 ns
   * - flat ``clk`` window, fast corner
     -
     -
     - 1.864 to 2.111 ns (miss, R12)
     - 1.874 to 2.048 ns (miss, R12)
   * - flat ``pclk`` window, fast corner
     -
     -
     - 2.036 to 2.064 ns (miss, R12)
     - 1.956 to 1.990 ns (miss, R12)
   * - flat timing, setup slow and hold fast
     -
     -
     - +0.351 and +0.076 ns
     - +0.357 and +0.090 ns

At the slow corner every ``clk`` and ``pclk`` sink lies at least 131 ps
inside 4.4 to 5.1 ns (``excerpts/greenstone_tfm_flat_checks_3.txt``). The
earliest is a flop of the image output and the latest a crossbar flop; the
four partitions' accumulator SRAMs arrive at 4.616 to 4.640 ns. The 1.0
partition spread is that of their accumulator SRAMs (4.408 to 4.738 ns).

Partition ports
---------------

The flat slack at each partition port, the worst of the four instances,
setup at the slow corner and hold at the fast one, in ns. Release 1.0
timed its top on partition views written from the router's extraction;
release 1.1 on views from sign-off's. No path meets its budget yet fails
flat in either release.

.. list-table::
   :header-rows: 1

   * - port
     - budget
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - ``bank_addr``
     - 3.3
     - 4.321
     - 5.504
     - 0.147
     - 0.261
   * - ``bank_data``
     - 3.3
     - 5.047
     - 5.110
     - 0.138
     - 0.182
   * - ``cfg_addr``
     - 4.2
     - 3.375
     - 4.784
     - 0.213
     - 0.260
   * - ``cfg_data``
     - 4.2
     - 3.053
     - 4.507
     - 0.177
     - 0.329
   * - ``cfg_valid``
     - 4.2
     - 3.552
     - 4.884
     - 0.281
     - 0.409
   * - ``out_credit``
     - 4.2
     - 5.093
     - 5.334
     - 0.192
     - 0.252
   * - ``out_data``
     - 4.2
     - 1.669
     - 3.275
     - 0.193
     - 0.262
   * - ``out_last``
     - 4.2
     - 4.361
     - 4.522
     - 0.915
     - 0.817
   * - ``out_valid``
     - 4.2
     - 5.309
     - 4.957
     - 0.302
     - 0.403
   * - ``pass_busy``
     - 4.2
     - 4.169
     - 4.014
     - 0.374
     - 0.476
   * - ``pass_first``
     - 4.2
     - 3.894
     - 4.687
     - 0.376
     - 0.358
   * - ``pass_start``
     - 4.2
     - 2.803
     - 4.119
     - 0.550
     - 0.224
   * - ``pass_tx``
     - 4.2
     - 3.729
     - 4.285
     - 0.258
     - 0.289
   * - ``read_start``
     - 4.2
     - 2.060
     - 3.023
     - 0.871
     - 0.808
   * - ``rst_n``
     - 2.5
     - 2.391
     - 1.490
     - 0.440
     - 0.316
   * - ``scan_in``
     - 4.2
     - 1.957
     - 2.236
     - 0.164
     - 0.122
   * - ``scan_out``
     - 4.2
     - 2.563
     - 2.735
     - 0.456
     - 0.472

The partition alone, at its budgets, lost 1.14 ns of setup on ``rst_n``
(2.242 to 1.098 ns), more than on any other port. The cause is a reset
tree left 16 buffers deep when the router took back the clock stage's
setup repair, not the via resistance (see the record Partition, reset
slack at the port budgets).

Project checks
--------------

::

    checks-tfm_partition: 5 passed, 0 failed
    check-insertion-greenstone_tfm: fail, see build/checks/check-insertion-greenstone_tfm.log
    checks-greenstone_tfm: 9 passed, 1 failed
    check-scripts-fail: 13 passed, 0 failed

The one failing check is the insertion window at the fast corner, the
listed miss of design review R12. ``make signoff`` therefore exits with a
failure, as it must while a check fails.

Hand-off views
--------------

``make handoff`` in the same build folder wrote the 26 views of both levels
and ``build/handoff/manifest.csv`` in 27 s without rerunning any stage of
the layout.

Release bars
------------

``signoff run --release`` on each level, in the release's build folder at
commit ``f8b0d42``, each with an output folder of its own::

    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults

Both levels meet the release bars. The fast-corner insertion window stays a
listed miss of the project's own check (design review R12), which the
sign-off command does not judge.

CI
--

``.ci/run`` with an empty ``HOME`` passed on a clean clone of ``6038645``,
whose flow, constraints, RTL and testbench are those of the release
(``ci: 8 passed, 0 failed``, 31 minutes, beside the release run), and
again on a clean clone of ``4db3061``, which adds the release's records
(``ci: 8 passed, 0 failed``, 30 minutes).
