Partition, first synthesis
==========================

The first synthesis of ``tfm_partition`` at four lanes, slow corner, with
registers kept by name. Buffers are left out of the counts, because
placement removes and rebuilds them. The estimate met the 8.333 ns clock
with 0.28 ns to spare, the latest path running through the square root of
``tof_gen``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - buffers
     - area (um2)
   * - ``u_tof``
     - 9,029
     - 1,598
     - 112
     - 150,249
   * - ``u_ctrl``
     - 2,090
     - 568
     - 202
     - 42,488
   * - ``g_lane[0..3].u_lane``
     - 4,252
     - 492
     - 77
     - 61,135
   * - ``u_accumulator``
     - 566
     - 215
     - 33
     - 13,973
   * - ``u_sum``
     - 536
     - 54
     - 0
     - 7,607
   * - port registers and clock gate
     - 225
     - 158
     - 10
     - 8,152
   * - total
     - 16,698
     - 3,085
     - 434
     - 283,605

With buffers the netlist has 17,133 cells. Four lanes give the count
nearest the planned 17,000, since two lanes would remove about 2,100 cells
of lanes, so ``LANES`` stays at 4.

Floorplan
---------

After the scan swap (3,085 flops from 49.0 to 63.5 um2) the cells take
332,000 um2, and with the SRAM's 150,100 um2 the planned core of 860 x
1,092 um started at 51.3%. The core was therefore cut to 1,792 sites by 275
rows, 860.16 x 1,039.50 um, which starts at 53.9%. The partition's die is
867.84 x 1,047.06 um, 45 um lower than the plan's figure, which the top's
partition row can take in.
