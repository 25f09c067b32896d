Top, first synthesis
====================

The first synthesis of ``greenstone_tfm``, with the partitions as black
boxes and the sixteen bank SRAMs as macros. The estimate met 8.333 ns with
0.04 ns to spare, the latest path running from an alignment lane into the
correlation sums of ``align_state``. Buffers are left out of the counts.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - ``g_align[0..5].u_lane``
     - 4,780
     - 990
     - 86,619
   * - ``u_apb_regs``
     - 3,775
     - 1,159
     - 79,891
   * - ``u_align_state``
     - 3,667
     - 1,152
     - 80,777
   * - ``u_xbar``
     - 3,205
     - 1,210
     - 78,904
   * - ``u_image_out``
     - 2,622
     - 1,461
     - 83,268
   * - ``u_sequencer``
     - 1,352
     - 213
     - 21,111
   * - ``g_bank[0..15].u_bank``
     - 1,405
     - 512
     - 33,818
   * - ``u_capture``
     - 315
     - 223
     - 11,726
   * - resets and glue
     - 1,645
     - 14
     - 14,616
   * - total
     - 22,766
     - 6,934
     - 490,727

With buffers the netlist has 24,457 cells, under the limit of 1.5 times the
planned 30,000. The registers are 6,036 on ``clk`` and 898 on ``pclk``.

Scan chains
-----------

Seven ``clk`` chains of at most 800 flops hold 5,600 flops, and one ``pclk``
chain 800, so the scan ports first specified could not carry these
registers. The top now has nine ``clk`` chains (ports 24 to 32) and two
``pclk`` chains (ports 33 and 34), about 670 and 450 flops each, and its
constraints name those ports.
