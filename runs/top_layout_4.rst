Top, partition outputs buffered at their pins
=============================================

Release 1.3's first top with the power recovery's RTL (the clock gates of
the image output, bank read registers, capture, register file and
sequencer, on the partition with its configuration gate) met neither
setup nor, after a first fix, the insertion window. Each partition output
now gets a buffer just outside its pin, fixed at placement, and the top
meets both.

Cause
-----

The ECO stage's rounds, on sign-off's extraction, drove setup from
+0.853 ns down to -0.419 ns and ended at -0.178 ns. Every round's worst
path ran from a partition's readout data to the image output's port
register, which placement had put at x = 199 um, 3.3 mm west of
partition 3 (release 1.2: 697 um)::

    u_partition_3/out_data[15] (tfm_partition)   0.257 pF  slew 1.614  delay 2.749
    ... 25 max_cap and wire buffers, 0.10 to 0.14 ns each ...
    u_image_out.entry_data[207]$_DFF_P_/D                  arrival 12.428  slack -0.178

The partition times its outputs against 15 fF in its own run, while here
its pin drove 257 fF of wire before the first buffer. Each round's repair
met the path on global-route parasitics (+0.286 ns) and the detailed
route took it back, since the delay of that first wire and of the
partition's weak output moved by tenths of a nanosecond between the two.

Fixing the port registers at their partition pins met setup (+0.297 ns)
but moved the readout entries, which each hang on a clock gate of their
own, along the north strip between the port registers and the output. An
entry's gated tree then came out five levels and 1.3 ns deep on extracted
wires, and the top's sinks spread from 4.308 to 5.115 ns, 0.092 ns beyond
the window. Fixing the entries beside their port registers as well
crowded the strip, and the tree spread over 1.3 ns (stopped at the ECO
stage's first round).

Fix
---

The place stage puts a ``sg13g2_buf_4`` just outside each partition
output pin that drives a net, 393 in all, fixed and kept from the
repairs. A partition output then sees a few femtofarads, as in its own
run, and the registers stay where placement puts them.

Results
-------

Flow figures on sign-off's extraction at the slow corner (setup) and the
fast corner (hold); the insertion spread is the top's clk sinks after the
ECO stage's balancing, window 4.4 to 5.1 ns.

.. list-table::
   :header-rows: 1

   * - build
     - setup (ns)
     - hold (ns)
     - clk sinks (ns)
     - margin to the window (ns)
   * - release 1.3 RTL, flow as merged
     - -0.178
     - +0.099
     - 4.559 to 4.992
     - +0.108
   * - port registers fixed at their pins
     - +0.297
     - +0.100
     - 4.308 to 5.115
     - -0.092
   * - port registers and readout entries fixed
     - -2.626 (first round, stopped)
     - -0.105
     - 4.761 to 6.057 (first round)
     - stopped
   * - partition outputs buffered at their pins
     - +0.800
     - +0.100
     - 4.585 to 5.021
     - +0.079

The last build's route stage left 29 tracks of overflow on 29 gcell
edges at its second global route (79 on 78 at its first), in the upper
bank row's corridors as ``top_routing_3.rst`` describes, and detailed
routing ended clean. Its pclk sinks lie at 4.680 to 4.734 ns. Sign-off's
figures of this build are in ``power_2.rst``.
