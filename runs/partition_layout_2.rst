Partition, balanced SRAM clock
==============================

The insertion-delay check of the first routed partition failed on skew.
The flops saw 1.16 to 1.29 ns at the slow corner, but the SRAM's clock pin
saw 0.42 ns, so the partition alone spent 0.87 ns of the 0.7 ns that the
window allows across both levels::

    clk    tfm_partition            3086   0.419   1.290   1.194   0.871
           earliest u_accumulator.u_sram/A_CLK 0.419
    FAULT clk skew 0.871 ns is over 0.7 ns

Cause
-----

Without a skew limit the tree builder takes up to a tenth of the period as
skew and spends it on timing. The accumulator read path (6.48 ns from the
SRAM clock to ``A_DOUT`` at the slow corner) is the tightest in the
partition, so the builder hung the SRAM near the root, two levels deep
against seven for the flops, and gained about 0.8 ns on that path. The
build log showed it::

    [INFO CTS-0901]  Latency 491.9 - 1288.9 ps, skew 797.0 ps

Fix
---

The clock stage now builds the tree with ``-max_skew 0.25``. The SRAM is
then balanced with the flops. The read path gives back about 0.6 ns and
keeps +0.93 ns, because its read register sits at the SRAM pins. The tree
is no longer than before. Two other trials were built at the clock stage
and dropped. Ignoring the sinks' insertion delays alone left the SRAM at 0.49 ns and spread the flops to 2.4 ns. Together
with the skew limit it put the SRAM at 0.69 ns with 1.4 ns of skew and
missed hold by 0.78 ns before repair.

::

    [INFO CTS-0901]  Latency 1073.7 - 1261.3 ps, skew 187.6 ps

The stages from the clock tree on were run again, then the views and the
GDS. Each Liberty view was written in its own session.

Results
-------

Insertion delay from the partition's clock port, flat with extracted
parasitics and without derates, and sign-off slack:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - SRAM clock pin, slow (ns)
     - 0.419
     - 1.020
   * - all sinks, slow (ns)
     - 0.419 to 1.290
     - 1.020 to 1.241
   * - skew, slow / fast (ns)
     - 0.871 / 0.368
     - 0.220 / 0.098
   * - mean latency, slow / fast (ns)
     - 1.194 / 0.502
     - 1.171 / 0.486
   * - setup, slow (ns)
     - +1.017
     - +0.926
   * - hold, fast (ns)
     - +0.075
     - +0.076
   * - cell area with the SRAM (um2)
     - 506,400
     - 506,100

Setup and hold at each corner in functional mode, with TNS 0 at all three:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
   * - slow
     - +0.926
     - +0.223
   * - typical
     - +2.910
     - +0.131
   * - fast
     - +3.283
     - +0.076

The worst setup path is now the accumulator read::

    setup/func/slow_1p08V_125C  0.9259 ns, u_accumulator.u_sram/A_DOUT[2] to u_accumulator.captured[2]$_DFF_P_/D
    hold/func/fast_1p32V_m40C   0.076136 ns, u_accumulator.request_data[26]$_DFF_P_/Q to u_accumulator.u_sram/A_DIN[26]

The later SRAM clock costs hold into its data pins, which the repair after
the tree covers with its 0.1 ns margin. Sign-off of the routed partition
passed every check that needs no testbench: slack, clocks, electrical,
parasitics, corners, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, drc, lvs, sdc, constrained and exceptions.
Detailed routing ended with no violation, and the DRC deck found nothing.
Metal density was not checked by the deck.

Not checked in this run
-----------------------

The bench, coverage, mutants, gate-level simulation, power and IR drop wait
for the testbench. An early estimate of the grid at 20% activity, typical
corner and fed over every TopMetal1 strap, gave 31 mW and a drop of
1.7 mV (0.14%) on each rail. That estimate is not the sign-off figure.
