Power at release 1.2
====================

Release 1.2 (commit ``63eb31a``) signed off at 157.48 mW for the top and
21.63 mW for each partition, at the typical corner over the power check's
workload (872.5 us, about 104,700 cycles of ``clk`` at 120 MHz). The top's
layout is the metal-only ECO ``status_clear`` on release 1.1. The figures
below are taken from the release's sign-off runs ``greenstone_tfm-status_clear``
and ``tfm_partition``. The top's figure holds its own cells and the four
partitions at their own run's figure, 86.52 mW or 54.9% of the total.
Leakage is 12.3 uW at the top and 4.8 uW in each partition.

The tables, shortened here, were printed by ``make power-breakdown`` at
commit ``c8f8ad7``, once with ``POWER_RUN`` set to each run and
``POWER_PARTITION_RUN`` to the partition's. The script, ``scripts/power_breakdown.py``, places every
instance of ``power/instances.tsv`` in one unit by its name and cell, finds
the flops behind each clock gate in the final netlist, and reads pin
activity from the run's ``activity/activity.tcl``. It stops on an instance
that no unit rule takes, and on totals that miss ``power_mw`` by more than
0.1%. The units of both levels add up to their report's figure. The same
target simulates the workload in RTL with counters bound into the SRAM
wrappers, the crossbar and the interpolation lanes (``scripts/power_use.sv``,
6 s). That run uses the current RTL, which differs from release 1.2 only in
the register file's STATUS clear.

Figures by level
----------------

===================  ==============  =============
figure (mW)          greenstone_tfm  tfm_partition
===================  ==============  =============
power                157.484         21.631
clock                12.004          4.084
sequential           23.179          13.497
combinational        7.831           2.754
macro                114.470         1.295
internal             55.077          17.083
switching            15.871          4.543
===================  ==============  =============

The top's macro figure holds the four partitions and the sixteen bank
SRAMs.

By unit
-------

Clock gates (``sg13g2_slgcp_1``) and the clock buffers, found by name, form
the clock tree's line. The repair buffers of the layout carry no unit's name
and have a line of their own. The partitions' line at the top is their own
figure.

==========================  =====  ========  ========  ========  ==========  =======  ========  =======
top unit                    flops  flops mW  gates mW  logic mW  buffers mW  SRAM mW  total mW  share %
==========================  =====  ========  ========  ========  ==========  =======  ========  =======
partitions (4)              0      0.000     0.000     0.000     0.000       0.000    86.523    54.9
bank SRAMs                  0      0.000     0.000     0.000     0.000       27.947   27.947    17.7
clock tree                  0      0.000     0.194     0.000     11.810      0.000    12.004    7.6
crossbar                    1210   8.472     0.000     1.075     0.000       0.000    9.547     6.1
repair cells outside units  0      0.000     0.000     0.178     5.482       0.000    5.660     3.6
bank wrappers               512    3.973     0.000     0.251     0.000       0.000    4.224     2.7
alignment lanes             1152   2.382     0.000     0.399     0.000       0.000    2.782     1.8
image output                1461   2.273     0.000     0.008     0.000       0.000    2.281     1.4
capture                     223    2.084     0.000     0.004     0.000       0.000    2.088     1.3
register file               1159   1.855     0.000     0.003     0.000       0.000    1.858     1.2
alignment state             1312   0.962     0.000     0.178     0.000       0.000    1.140     0.7
sequencer                   213    1.105     0.000     0.010     0.000       0.000    1.114     0.7
top-level logic             0      0.000     0.000     0.242     0.000       0.000    0.242     0.2
reset synchronizers         14     0.070     0.000     0.000     0.000       0.000    0.070     0.0
==========================  =====  ========  ========  ========  ==========  =======  ========  =======

===================================  =====  ========  ========  ========  ==========  =======  ========  =======
partition unit                       flops  flops mW  gates mW  logic mW  buffers mW  SRAM mW  total mW  share %
===================================  =====  ========  ========  ========  ==========  =======  ========  =======
time-of-flight generator             1598   6.280     0.000     1.039     0.000       0.000    7.320     33.8
interpolation and apodization lanes  620    3.311     0.000     1.075     0.000       0.000    4.385     20.3
clock tree                           0      0.000     0.010     0.000     4.074       0.000    4.084     18.9
control                              596    2.997     0.000     0.013     0.000       0.000    3.010     13.9
accumulator SRAM                     0      0.000     0.000     0.000     0.000       1.295    1.295     6.0
accumulator                          130    0.459     0.000     0.061     0.000       0.000    0.520     2.4
pixel sum                            54     0.307     0.000     0.148     0.000       0.000    0.456     2.1
other                                0      0.000     0.000     0.128     0.290       0.000    0.418     1.9
readout                              87     0.142     0.000     0.000     0.000       0.000    0.142     0.7
===================================  =====  ========  ========  ========  ==========  =======  ========  =======

Spares, fill, antenna diodes and ties draw under 3 uW at either level.

By cell kind
------------

Over the whole chip, the top's cells and four copies of the partition's:

=============  ======  ========  =======
kind           cells   total mW  share %
=============  ======  ========  =======
flop           19,799  77.167    49.0
SRAM           20      33.127    21.0
clock buffer   5,455   28.107    17.8
combinational  79,116  12.203    7.7
buffer/delay   14,791  6.644     4.2
clock gate     92      0.235     0.1
=============  ======  ========  =======

A clock buffer is a buffer or inverter that the final netlist places between
a clock port or clock gate and a register. At the top, 699 buffers of the
ungated ``clk`` tree draw 7.28 mW and those after the crossbar's gate
2.32 mW. In the partition the tree after ``u_pass_gate`` draws 2.64 mW and
the ungated tree 1.40 mW.

SRAM enables
------------

The enables' columns give their duty from the sign-off activity, the share
of cycles on. The accesses, cycles with ``A_MEN`` and a read or a write, and
the enabled cycles without one are counted in the simulation.

=========================  =====  =====  =====  ========  =============  ==============
SRAM                       A_MEN  A_WEN  A_REN  accesses  enabled, idle  mW each
=========================  =====  =====  =====  ========  =============  ==============
``g_bank[0..15]``, 256x32  0.749  0.078  0.670  0.749     0.000          1.725 to 1.749
``u_accumulator``, 512x64  0.308  0.157  0.152  0.308     0.000          1.295
=========================  =====  =====  =====  ========  =============  ==============

No SRAM is enabled in a cycle without an access, because the crossbar and
the accumulator derive the read enable from the memory enable and the write.
Of the 1,057,280 bank reads during passes, 1,046,098 (98.9%) reach a lane
whose sample is in range and carries a non-zero apodization weight. The
accumulator reads only the previous sum of a pixel or a readout word, which
are always used.

Clock gates
-----------

For each gate, the share of cycles in which a register behind it changes
is bounded by the pin activity: at least the largest Q toggle rate of its
registers, at most their sum, and never more than its on-share.

==========================================  =====  =======  ==============  ============  ========
clock gate (instances)                      flops  GATE on  change cycles   used when on  flops mW
==========================================  =====  =======  ==============  ============  ========
``u_xbar.u_clock_gate`` (1)                 1152   0.632    0.325 to 0.632  0.51 to 1     8.129
``g_align[*].u_lane.u_clock_gate`` (6)      960    0.240    0.158 to 0.240  0.66 to 1     1.807
``g_align[*].u_lane.u_sample_gate`` (6)     192    0.078    0.039 to 0.078  0.50 to 1     0.575
``g_element[*].u_chain_gate`` (16)          464    0.079    0.039 to 0.079  0.50 to 1     0.455
``g_element[*].u_corr_gate`` (16)           528    0.033    0.013 to 0.033  0.41 to 1     0.259
``g_element[*].u_prev_gate`` (16)           192    0.079    0.039 to 0.079  0.49 to 1     0.219
``u_apb_regs.u_hold_gate`` (1)              218    0.062    0.003 to 0.026  0.05 to 0.41  0.083
``u_apb_regs.u_status_gate`` (1)            218    0.150    0.008 to 0.062  0.05 to 0.41  0.067
partition ``u_pass_gate`` (1)               2304   0.631    0.625 to 0.631  0.99 to 1     9.993
partition ``u_read_gate`` (1)               64     0.152    0.076 to 0.152  0.50 to 1     0.100
==========================================  =====  =======  ==============  ============  ========

The ``g_element`` gates are those of ``u_align_state``. The lag gate and the
sixteen entry gates of the image output are on in 0.1% of cycles or fewer and
hold 0.05 mW of registers.

Free-running registers
----------------------

These flops see every edge of their clock. The Q rate is the mean share of
cycles in which one flop of the group changes. At the top, 141 groups draw
11.52 mW, and 1,292 of their flops change in under 1% of cycles (4.64 mW).
In each partition, 43 groups draw 3.38 mW.

===============================  =====  =====  =====  ======
top register                     clock  flops  mW     Q rate
===============================  =====  =====  =====  ======
``g_bank[*].u_bank.rdata``       clk    512    3.973  0.241
``u_capture.data_q``             clk    192    1.918  0.500
``u_image_out.entry_data``       clk    256    1.310  0.002
``u_apb_regs.elem_x``            pclk   256    0.553  0.000
``u_image_out.img_data``         clk    64     0.333  0.012
``u_image_out.skid_data``        clk    64     0.331  0.012
``u_apb_regs.lag_start``         pclk   128    0.277  0.000
``u_apb_regs.apod``              pclk   128    0.276  0.000
``u_xbar.trace_data``            clk    32     0.174  0.000
``u_apb_regs.trace_hold``        clk    32     0.168  0.000
===============================  =====  =====  =====  ======

=================================================  =====  =====  ======
partition register                                 flops  mW     Q rate
=================================================  =====  =====  ======
``u_ctrl.elem_x``                                  256    1.326  0.000
``u_ctrl.apod``                                    128    0.668  0.000
``u_accumulator.request_data``                     32     0.184  0.218
``u_ctrl.valid_pipe``                              24     0.096  0.000
``u_ctrl.pix_dx``                                  16     0.086  0.000
``cfg_data_q``                                     16     0.084  0.000
``u_ctrl.pix_dz``, ``pix_x0``, ``pix_z0``, ``t0``  64     0.332  0.000
``u_ctrl.elem_tx``                                 16     0.070  0.000
``u_accumulator.request_addr``                     9      0.053  0.175
=================================================  =====  =====  ======

Where the power goes
--------------------

Flops draw half of the chip's power and the clock tree another 18%, so most
of the power is clock edges at registers. The partitions' datapath is
already gated: ``u_pass_gate`` is on in 63% of cycles and its registers
change in at least 99% of them. The crossbar's pipeline has a gate of its
own, on in 63% of cycles. The SRAMs, 21% of the chip, are enabled only for an access, and
almost every read is used, so their enables offer nothing.

The candidates, largest first:

* The partition's configuration registers (``u_ctrl.elem_x``, ``apod``,
  the pixel steps, ``t0``, ``elem_tx``, ``cfg_data_q``) are clocked in every
  cycle and change only at a configuration copy, 2.78 mW in each partition
  and 11.1 mW (7.1%) for four. A gate on the copy's write would remove
  nearly all of it, and the leaf buffers of the ungated tree with it.
* The bank read registers (``rdata``, 512 flops, 3.97 mW) load in every
  cycle, while a bank is read in 67% of them. A gate on the delayed read
  enable would save the clock power of the other third.
* The capture's port register (``data_q``, 1.92 mW) samples the AFE bus in
  every cycle, while a beat comes in every third. Its figure depends on the
  testbench, which drives noise between beats.
* The image output's entry, image and skid registers (384 flops, 1.97 mW)
  change in 1.2% of cycles or fewer, and the register file's copies on ``pclk``
  (512 flops, 1.11 mW) almost never.
* Repair buffers outside the units draw 5.66 mW at the top, mostly
  ``load_slew`` (2.49 mW) and ``max_cap`` (0.97 mW) buffers on the long
  runs. Upsized cells are few: flops of drive 2 draw 1.11 mW and clock
  buffers of drive 8 and 16 draw 4.14 mW at the top.

Not measured
------------

The share of used cycles behind each clock gate is a bound from the pin
activity, not a count. The simulation counts only SRAM accesses and the use
of pass reads; alignment and trace reads are taken as used. The switching of
address and data buses in idle cycles is not split from their drivers'
power, and a flop's clock-pin power is not split from its data power.

Measures planned for release 1.3
--------------------------------

Each measure names the line above that it attacks. The expected saving is
the line's flop power times the share of cycles whose clock edge it
removes, plus the leaf buffers of the ungated tree that then drive only
gated registers (about 6 uW each, eight sinks a leaf). Measured savings are
given in the record of release 1.3.

====  =========================================================  ===========================  ================
item  measure                                                    line attacked                expected saving
====  =========================================================  ===========================  ================
P1    clock gate on the configuration copy (``cfg_valid``) for   partition ``u_ctrl``         2.4 to 2.7 mW a
      ``u_ctrl``'s configuration registers                       registers, 2.78 mW           partition
P2    gates on the load conditions of the accumulator's request  partition accumulator        0.1 to 0.2 mW a
      registers and the other free-running partition registers   and readout                  partition
T1    bank read register loaded only in the cycle after a read   ``g_bank[*].u_bank.rdata``,  1.2 to 1.4 mW
                                                                 3.97 mW
T2    gates on the image output's entry, image and skid          ``u_image_out``, 1.97 mW     1.7 to 1.9 mW
      registers, on their own loads
T3    capture port register loaded only with a beat              ``u_capture.data_q``,        1.0 to 1.3 mW
                                                                 1.92 mW
T4    gates on the register file's configuration copies on       ``u_apb_regs`` free          0.9 to 1.0 mW
      ``pclk``                                                   registers, 1.11 mW
T5    gates on the sequencer's free-running registers            ``u_sequencer``, 1.10 mW     up to 0.8 mW
====  =========================================================  ===========================  ================

P1 and P2 bring the partition to about 18.9 mW, and the top's four copies
down by about 10.8 mW. T1 to T5 take the top's own cells down by about
5 to 6 mW, to about 65 mW, for a top figure near 141 mW. The SRAM enables
are not a measure, since no SRAM is enabled without an access and 98.9% of
pass reads are used.
