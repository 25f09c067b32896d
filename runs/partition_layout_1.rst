Partition, first layout
=======================

The partition was laid out on its designed floorplan: the 512x64 SRAM R0
on the north edge, flush west, with its pins facing south, the readout pins
on the north edge east of it, the crossbar pins by lane on the south edge
and the clock pin at its middle. Routing uses Metal2 to Metal5.

Placement
---------

Placed timing at the slow corner in functional mode, with scan flops, the
three clock gates, 5% derates, 0.25 ns of uncertainty and ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS
     - +0.626 ns / 0
   * - utilization, starting / placed
     - 53.9% / 55.4%
   * - scan chains
     - six, 515 flops at most

The worst paths::

    0.626  column_id[0]                 -> u_ctrl.pixel_x[15]
    0.742  u_tof...g_stage[5]...radicand_q[4] -> u_tof...g_stage[6]...remainder_q[9]
    0.813  u_accumulator.u_sram/A_DOUT[2] -> u_accumulator.captured[2]

The first is the tied partition index, which only starts the pixel order.
The second is a stage of the time-of-flight square root, about 7 ns of
logic. The accumulator read path takes 6.80 ns from the SRAM clock to
``A_DOUT`` (6.48 ns with the 5% derate) and one buffer to its read register
at the pins, which leaves 0.81 ns. With the test ports left free, as the
flow times them, the worst path runs from ``scan_en`` to the scan enables
at +0.58 ns. That path does not exist in either sign-off mode.

Routing and sign-off
--------------------

The clock tree has 1.19 ns of latency and 0.13 ns of skew. Detailed
routing ended with no violation, and the antenna repair placed 20 jumpers.
Sign-off of the routed partition::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    setup_slack_ns=1.0169 hold_slack_ns=0.074631 utilisation_pct=56.6

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - structure
     - ``test_mode`` unread
     - listed under allow, since the partition has no reader of it
   * - bench, coverage, mutants, gatesim, power, ir
     - the bench did not build without the bank SRAM
     - the bank SRAM named as a macro of the partition's configuration
   * - record
     - no row in ``runs/signoff.csv``
     - open until a whole run passes and is recorded

The bench checks were not run in this run, so power and IR drop are
unchecked. The density of the GDS was not checked by the DRC deck.
