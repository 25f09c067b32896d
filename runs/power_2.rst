Power at release 1.3
====================

Release 1.3 signs off at 137.79 mW for the top and 18.52 mW for each
partition on the locked workload at 120 MHz, against 157.48 mW and
21.63 mW at release 1.2 (Power at release 1.2). Both meet the release's
goals in the sign-off configurations, at most 141.7 mW and 19.4 mW, which
lie 10% below release 1.2. No function is cut, and the figures are
sign-off's own power check on the final netlists with extracted
parasitics, from the simulated workload.

The tables were printed by ``make power-breakdown`` from the sign-off runs
of both levels in the release run of commit ``b87c5f9``, release 1.3's
first cut. Its second cut (commit ``544c7c9``, Release 1.3) changes only
the sizes of two stages of the top's ``clk`` delay line, and signs off at
137.80 mW for the top, with 9.453 mW of clock power against 9.439 mW,
and the partition's same 18.52 mW; the tables were not printed again. The
partitions stand at the top with their own run's figure, 74.09 mW or 53.8%
of the total.

Figures by level
----------------

=============  =========  =========  ===========  ===========
figure (mW)    top 1.2    top 1.3    partition    partition
                                     1.2          1.3
=============  =========  =========  ===========  ===========
power          157.484    137.790    21.631       18.523
clock          12.004     9.439      4.084        3.448
sequential     23.179     18.542     13.497       11.048
combinational  7.831      7.771      2.754        2.733
macro          114.470    102.037    1.295        1.293
internal       55.077     49.191     17.083       14.393
switching      15.871     14.495     4.543        4.125
leakage        0.012      0.012      0.005        0.005
=============  =========  =========  ===========  ===========

The top's macro figure holds the four partitions and the sixteen bank
SRAMs, whose 27.95 mW did not change.

By unit
-------

==========================  =======  =======  ========
top unit (mW)               1.2      1.3      change
==========================  =======  =======  ========
partitions (4)              86.523   74.091   -12.432
bank SRAMs                  27.947   27.946   0.000
crossbar                    9.547    9.416    -0.131
clock tree                  12.004   9.439    -2.565
repair cells outside units  5.660    5.395    -0.265
bank wrappers               4.224    3.839    -0.385
alignment lanes             2.782    2.481    -0.301
alignment state             1.140    1.133    -0.007
capture                     2.088    1.104    -0.984
sequencer                   1.114    0.484    -0.630
register file               1.858    0.378    -1.480
image output                2.281    1.633    -0.648
top-level logic             0.242    0.248    0.006
partition output buffers    0.000    0.134    0.134
reset synchronizers         0.070    0.069    -0.001
total                       157.484  137.790  -19.694
==========================  =======  =======  ========

===================================  ======  ======  ======
partition unit (mW)                  1.2     1.3     change
===================================  ======  ======  ======
time-of-flight generator             7.320   7.330   0.010
interpolation and apodization lanes  4.385   4.370   -0.015
clock tree                           4.084   3.448   -0.636
control                              3.010   0.560   -2.450
accumulator SRAM                     1.295   1.293   -0.002
accumulator                          0.520   0.529   0.009
pixel sum                            0.456   0.449   -0.007
other                                0.418   0.400   -0.018
readout                              0.142   0.143   0.001
reset tree                           0.000   0.000   0.000
total                                21.631  18.523  -3.108
===================================  ======  ======  ======

The top's free-running registers drew 11.52 mW in 141 groups at release
1.2 and draw 2.70 mW in 112 groups now, the largest the image output's
port registers (1.3 mW), whose gates were taken out again for the
layout's sake (Top, release 1.2's pins and the insertion window).

Measures
--------

Each measure was planned against a line of the release 1.2 breakdown
before it was built. Savings are the change of that line, with the clock
tree's change given once for the level.

====  ===============================================  ================  ===============
item  measure                                          expected (mW)     measured (mW)
====  ===============================================  ================  ===============
P1    ``u_ctrl`` configuration registers and           2.4 to 2.7 a      2.45, and 0.64
      ``elem_tx`` gated on ``cfg_valid`` or            partition         of the clock
      ``pass_start``                                                     tree
P2    accumulator and other partition registers        0.1 to 0.2        not built
T1    bank read register loaded only after a read      1.2 to 1.4        0.39
T2    image output's port, output and skid registers   1.7 to 1.9        0.65, port
                                                                         gates taken
                                                                         out (1.93 with
                                                                         them)
T3    capture data register loaded with ``afe_valid``  1.0 to 1.3        0.98
T4    register file's configuration and trace          0.9 to 1.0        1.48
      registers gated on their loads
T5    sequencer's copied configuration, counters and   up to 0.8         0.63
      trace selection gated
====  ===============================================  ================  ===============

The top's clock tree drew 2.57 mW less, since the gated branches stop with
their registers. P2 was not built, because P1 alone left the partition
0.9 mW below its goal. T1 saved a third of what was expected: the read
register loses the clock edges of the cycles without a read, but a bank
is read in 67% of cycles and a read register's power is mostly that of
its data, which changes at almost every read. T4 saved more than expected
because the trace holding registers were gated too. T2's port gates saved
1.3 mW in the first layouts (135.89 mW at the top) and were taken out
again, because with release 1.2's pins their gated trees left the top's
clock sinks outside the insertion window (Top, release 1.2's pins and the
insertion window). The layout added 393 buffers at the partition outputs
(Top, partition outputs buffered at their pins), 0.13 mW.

Not done, unchecked or weak
---------------------------

* Sign-off prices an SRAM's access from the duties of ``A_MEN``, ``A_WEN``
  and ``A_REN`` as if they were independent. With the simulated counts of
  reads and writes and the Liberty's energies, a bank would draw about
  2.41 mW against sign-off's 1.75 mW, and the accumulator SRAM 2.76 mW
  against 1.30 mW, so the chip may draw about 19 mW more than its
  figure at either release. This was worked by hand and is not in a
  script. The targets are judged on sign-off's figure.
* Glitch power is left out, since the activity comes from a run without
  cell delays (sign-off's note).
* Leakage is 12.4 uW at the top and 4.8 uW in each partition, at the
  typical corner.
* A change of the crossbar's spare pipeline stage, from the 512 flops of
  the rotation output to a 144-flop address stage at the same latency,
  was estimated at 3.4 mW and left out: the release met its goals
  without it, and it moves the plan's crossbar stages.
* The share of used cycles behind each clock gate is a bound from pin
  activity, as in release 1.2's record.
