Top, power recovery from the RTL
================================

Release 1.2 signed off at 157.48 mW, of which the four partitions carry
4 x 21.63 mW and the top's own instances 70.96 mW. Release 1.3 asks for at
most 141.7 mW at the same clock, outline, pins and workload, so the top's
own share must fall to about 64 mW. Beside the sixteen bank SRAMs (27.95
mW), about 1,900 of the top's flops took every ``clk`` or ``pclk`` edge,
most of them while their data rarely changed, and the clock tree under
them toggled with them.

Cause
-----

Release 1.2's sign-off power report, grouped by register, showed these
free-running groups (q_tog is the Q toggles per ``clk`` cycle):

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - power (mW)
     - q_tog
   * - ``g_bank[*].u_bank.rdata``
     - 512
     - 3.97
     - 0.24
   * - ``u_capture.data_q``
     - 192
     - 1.92
     - 0.50
   * - ``u_image_out.entry_data``
     - 256
     - 1.31
     - 0.002
   * - ``u_image_out.img_data`` and ``skid_data``
     - 128
     - 0.66
     - 0.012
   * - ``u_apb_regs`` configuration (``pclk``)
     - 610
     - 1.30
     - 0
   * - ``u_sequencer`` copies, counters and trace selection
     - 131
     - 0.68
     - under 0.01
   * - ``u_xbar.trace_data`` and ``u_apb_regs.trace_hold``
     - 64
     - 0.34
     - 0

Fix
---

Each group now has an explicit ``clock_gate`` whose enable is its own load
condition, with ``scan_en`` as the test enable, so scan shift reaches every
flop. The bank read register is clocked in the cycle after a read, because
the SRAM changes ``A_DOUT`` only on a read. The AFE data register loads with
``afe_valid``, because a beat is taken only with ``valid_q``. The readout
port data loads per partition with ``part_out_valid``. ``img_data`` loads
only with a beat, so it holds its last beat while ``img_valid`` is low,
and the skid register loads only when it fills. The register file's
configuration registers load on a configuration store, and the sequencer's
groups and the trace registers on their own conditions. The SRAM enables
were left as they were, since a pass reads every bank in every cycle and
the alignment lanes' reads and writes are all used.

Results
-------

Working build of the top with release 1.2's partition views, sign-off power
check (``signoff run signoff/greenstone_tfm.toml --only power -j 4``),
power of the top's own instances by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2 (mW)
     - this run (mW)
     - change (mW)
   * - top level, clock tree and buffers
     - 17.72
     - 15.08
     - -2.64
   * - ``u_image_out``
     - 2.31
     - 0.39
     - -1.92
   * - ``u_apb_regs``
     - 1.86
     - 0.39
     - -1.47
   * - ``u_capture``
     - 2.09
     - 1.11
     - -0.98
   * - ``u_sequencer``
     - 1.11
     - 0.48
     - -0.63
   * - ``g_bank[*]`` (SRAMs 27.95, unchanged)
     - 32.17
     - 31.81
     - -0.36
   * - ``g_align[*]``
     - 2.81
     - 2.53
     - -0.29
   * - ``u_xbar``
     - 9.55
     - 9.67
     - +0.11
   * - ``u_align_state`` and reset stages
     - 1.33
     - 1.32
     - -0.01
   * - top's own instances
     - 70.96
     - 62.78
     - -8.18

The report's figures::

    figures: power_mw=149.3
    clock_power_mw 12.004 -> 9.346, sequential_power_mw 23.179 -> 17.493

The clock buffers fell from 11.37 to 8.33 mW, more than the flops
themselves, since the leaf buffers under a closed gate stop too. The bank
read register gained least (3.97 to 3.47 mW), because the banks are read
in 67% of cycles. ``g_align`` and ``u_xbar`` did not change in the RTL, and
their differences come from the new layout.

The whole sign-off of this build (``signoff run signoff/greenstone_tfm.toml
-j 4``) passed 28 checks, among them bench, gatesim, equiv, rtl, mutants,
slack, electrical, clocks, crossings and power, with setup slack +0.685 ns
(release 1.2: +0.440) and hold slack +0.094 ns (+0.092). It failed two
checks, and neither can pass before the partition is signed off again.
``levels`` failed because the partition's report predates these RTL files,
and ``record`` because power, setup slack, wire length and the excepted
endpoints moved away from ``runs/signoff.csv``. The scan shift check
(``make check-scan-greenstone_tfm``, on this run's netlist) passed on all 35
chains, and ``make check-xprop`` passed. In that check ``img_data`` reads
unknown until the first image beat, which the interface allows while
``img_valid`` is low.
